place-27: partial placement blockages over the lane bands
==========================================================

route-15 ended band 2 (lane band C, from the middle of pair row 2 to the north strip) at 70.8% of its free area in the final database, against the plan's 70%, with bands 0 and 1 at 68.8% and 69.3% and the north strip at 64.2%. The final floorplan check (scripts/check_floorplan.tcl) on route-15's databases gives each band at each stage:

.. list-table::
   :header-rows: 1

   * - route-15 database
     - band 0
     - band 1
     - band 2
     - north
   * - ``place.odb``
     - 63.5%
     - 64.3%
     - 65.9%
     - 61.2%
   * - ``cts.odb``
     - 66.4%
     - 67.7%
     - 69.5%
     - 63.4%
   * - ``route.odb``
     - 67.7%
     - 68.2%
     - 69.9%
     - 63.8%
   * - ``eco_routed.odb``
     - 68.7%
     - 69.2%
     - 70.7%
     - 64.2%

Band 2 is the fullest from placement on, and gains 4.9 points after it: 3.6 at the tree, 0.4 at hold and the global route, 0.8 in the ECO. Counted by unit on ``final.odb``, the band holds the correlator (27,900 um2), the solver (13,800 um2), the configuration banks (15,000 um2) and the AHB registers besides lanes 6 and 7, and their registers take 11,300 um2 of clock leaf buffers there (8,250 um2 in band 0).

The global placer reads a partial placement blockage (``odb::dbBlockage`` with a maximum density) as that share of the sites under it taken. place-27 put one over the lane bands before ``global_placement -density 0.60`` and removed it after, before legalization (flow/place.tcl in a worktree of b18a23a, route-15's ``floorplan.odb``, three threads each, placement stage only):

.. list-table::
   :header-rows: 1

   * - blockage
     - band 0
     - band 1
     - band 2
     - north
     - clk_smp WNS
     - TNS
   * - none (route-15, and route-16's placement)
     - 63.5%
     - 64.3%
     - 65.9%
     - 61.2%
     - -0.098 ns
     - -1.56 ns
   * - band 2 at 85%
     - 66.0%
     - 65.8%
     - 57.1%
     - 62.6%
     - -0.172 ns
     - -0.79 ns
   * - band 2 at 90%
     - 64.0%
     - 65.4%
     - 60.2%
     - 62.2%
     - -0.142 ns
     - -0.79 ns
   * - band 2 at 95%
     - 65.0%
     - 64.6%
     - 62.6%
     - 61.5%
     - -0.089 ns
     - -0.40 ns
   * - bands 0 to 2 at 96%
     - 61.4%
     - 63.5%
     - 64.5%
     - 63.1%
     - -0.161 ns
     - -2.25 ns

A blockage over band 2 alone moves its logic mostly south, into bands 0 and 1, which gain 5.0 to 5.3 points after placement in route-15: with route-15's growth, band 0 would end at 70.3% (band 2 at 95%) or 71.3% (85%), and band 1 at 70.4% (90%). Only the north strip has room, and only the blockage over all three lane bands moves logic there; with route-15's growth it would end the bands at 66.7%, 68.5%, 69.4% and 66.1%, at a cost of 0.06 ns of WNS and 0.7 ns of TNS at placement. The trial global route after placement had no overflow in either run (7.49 m of wire against 7.52 m).

None of these is in route-16, whose placement had run before the test. The blockage over all three lane bands at 96% is in flow/place.tcl after route-16, for the next full run; the bands' growth after placement, mostly the tree's leaf buffers, is the other half of the miss and is not changed by it.

Through the global route
------------------------

The committed change (bdf0ee6, the blockage over the three lane bands at 96%) was then run from route-16's ``floorplan.odb`` through placement, the tree, both hold passes and the global route in a worktree at three threads for placement and four after (flow/cts.tcl, flow/hold.tcl, flow/groute.tcl). Its placement gave the figures of the 96% test exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - route-15 (and route-16 to its global route)
     - bdf0ee6
   * - regions after the tree (bands 0, 1, 2, north)
     - 66.4%, 67.7%, 69.5%, 63.4%
     - 64.2%, 66.7%, 67.6%, 65.5%
   * - regions after the global route
     - 67.7%, 68.2%, 69.9%, 63.8%
     - 65.4%, 67.3%, 68.0%, 65.8%
   * - setup at the global route, before and after its repairs (both corners)
     - -0.78 and -0.25 ns, TNS -33.55 and -14.11 ns
     - -1.45 and -0.21 ns, TNS -39.06 and -11.05 ns
   * - hold after the hold passes (flow's reading)
     - +0.03 ns in func and shift
     - +0.03 ns in func and shift
   * - global-route overflow, wire
     - 0, 8.14 m (demand 884,011)
     - 0, 8.10 m (demand 879,291)

With route-15's growth from the global route to the final database (1.0, 1.0, 0.8 and 0.4 points) the regions would end at 66.4%, 68.3%, 68.8% and 66.2%.

The detailed route (five threads) then ended with 0 router violations, 6.45 m of wire (6.49 m in route-16) and 66 antenna nets (82), and the ECO's setup session (four threads) read the extraction of that route at the slow corner alone at -0.36 ns before its repairs and -0.25 ns after (TNS -4.91 and -1.16 ns), against -0.22 and -0.12 ns (TNS -3.87 and -1.13 ns) in route-16. After its repairs the worst paths on that extraction are the clk_smp reset into element 1's release gate (-0.25 ns, route-16's worst class), lane 0's ``cfg_tx_bypass`` (-0.17 ns), lane 3's FIFO read select (-0.12 ns), lane 0's rotator (-0.11 ns) and lane 1's configuration registers (-0.06 to -0.03 ns): the lanes' logic stands further apart. The ECO's hold and route sessions, the antenna rounds and sign-off have not run on it.
