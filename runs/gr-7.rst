gr-7: beam-sum stage 1 in the foot of pair row 1's channel
=========================================================

In route-10 and gr-5 the worst setup paths were lane 0's rotator nets that cross the south end of the beam-sum channel. Lanes 0 and 1 run the whole width of lane band A, and the 193 stage-1 registers stood there in every other row of the channel, from the core's south edge up to 173 um, beside their ``pt_in`` pins. The placer filled the rows between them with lane logic, and the router took one of the rotator's nets round them at over ten times its span (0.77 pF, -9.89 ns at sign-off).

In gr-7 stage 1 stands in the foot of pair row 1's channel, between capture buffers 0 and 1, from 105.84 to 268.38 um. The channel blockage of that pair row now starts at 272.16 um, one free row above the registers, so that their buffers find room between them, and lane band A's part of the channel is open to the lanes. The ``pt_in`` wires run 95 um further north on Metal2 and Metal4, across the lanes' horizontal hauls. The bus's input budget is 2.4 ns of the 5.425 ns period.

The trial ran the flow of commit 49f4a70 from the same synthesis, with only this change (flow/macros.tcl and flow/place.tcl), at four threads to the global route. The floorplan check reads the open foot as stage 1's (scripts/check_floorplan.tcl, ``macros/stage1_foot``); it fails on route-10's placement, whose stage-1 registers all stand outside the foot.

.. list-table::
   :header-rows: 1

   * - figure
     - route-10 (release run)
     - gr-5 (rtl-3, cts-10 tree)
     - gr-7
   * - placement, ideal clocks: clk_smp / hclk
     - -0.25 / -0.08 ns
     - -1.82 / +0.26 ns
     - -0.08 / +0.12 ns
   * - legalization, largest move
     - 246.0 um
     - 201 um
     - 180.5 um
   * - after the tree's repairs
     - -1.22 ns
     - -0.22 ns
     - -0.10 ns
   * - hold buffers, func / shift
     - 1,018 / 354
     - 716 / 37
     - 607 / 49
   * - global route, before its repairs
     - -6.06 ns, TNS -264 ns
     - -9.89 ns
     - -1.21 ns, TNS -55 ns
   * - global route, after its repairs
     - -2.16 ns, TNS -145 ns
     - -7.38 ns
     - -0.32 ns, TNS -21 ns
   * - global-route overflow, wire length
     - 0, 8.44 m
     - 0
     - 0, 8.09 m
   * - band 0 at placement
     - 
     - 
     - 62.4% of 399,017 um\ :sup:`2`

After the global route's repairs the worst path is ``g_lane[0].u_lane.probe_override`` into ``g_lane[4].u_lane.cfg[12]`` (-0.32 ns, an ``sg13g2_a22oi_1`` on a long wire, 1.56 ns), then rotator paths of lanes 3 and 7 at -0.30 and -0.29 ns (twenty levels of cells, no detour). Lane 0's rotator registers still spread over x = 139 to 1,752 um (10% to 90%: 210 to 1,603 um), since band A's lanes now cross the channel freely; what changed is that no net crosses the register block.

Not read here: the routed wires, extraction, antennas and the clock figures on routed parasitics, which route-13 gives.

The trial's databases were then routed and signed off as route-13, with setup -0.446 ns at the slow corner after the ECO.
