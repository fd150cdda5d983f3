route-13: beam-sum stage 1 in pair row 1's channel, routed and signed off
===========================================================================

gr-7's databases, from the floorplan with beam-sum stage 1 in the foot of pair row 1's channel, taken through detailed routing, the ECO stage and the finish stage, then through ``signoff run --record`` and the project's own checks. The flow is that of commit d42f15b, with the antenna round's line continuation of 609102a. Synthesis to the global route ran at four threads (gr-7), the rest at eight. route-12, the clean-checkout ``make signoff`` of 053ff33 (the same flow at eight threads), gave exactly gr-7's figures to the global route (placement -0.084 ns, after the tree -0.10 ns, global route -0.32 ns and TNS -20.95 ns, 8,085,816 um of wire), and was stopped in its detailed route so that this run could end inside the session. route-13 is therefore not a clean-checkout run.

Verdict: **SIGNOFF FAIL**, 23 checks passed. routing and lvs failed only on their pending rows, which route-10's shorts had put there: every routing and LVS item passes (no open, short or rule violation on 81,137 signal nets, and every pin on its net). antenna, slack, clocks and electrical are open. The final floorplan check passes, and the clock report fails.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC, 2026-12-27)
     - figures
   * - placement (gr-7)
     - 23:45 the day before
     - clk_smp -0.084, clk_smp2 +0.595, hclk +0.123 ns (ideal clocks), TNS -0.64 ns; legalization moved cells at most 180.5 um
   * - tree, hold (gr-7)
     - 23:59
     - -0.10 ns after the tree's repairs; 607 hold buffers in func and 49 in shift
   * - global route (gr-7)
     - 00:09
     - -1.21 ns before its repairs, -0.32 ns and TNS -20.95 ns after; overflow 0, 8.09 m of wire; 15 antenna nets after its diodes
   * - detailed route
     - 01:00
     - 0 router violations, 79 antenna nets, 6.45 m of wire
   * - ECO, setup and hold
     - 01:08
     - extraction -0.65 ns (TNS -10.64 ns), -0.41 ns after repair; hold at the fast corner -0.26 ns to +0.03 ns (203 buffers), in shift -0.06 ns to +0.03 ns (107 buffers)
   * - ECO, route of every net
     - 02:10
     - 80,451 nets routed again from the guides, 0 router violations
   * - ECO, antenna round
     - 02:36
     - 87 nets before, 138 diodes, 13 after, 0 router violations; the round was kept. Its first start (02:10) stopped with STA-0564, the doubled backslash that 609102a mends
   * - finish
     - 02:38
     - fill, final database, netlist and GDS
   * - ``signoff run``
     - 03:20
     - SIGNOFF FAIL, 23 passed

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - route-10
     - route-13
   * - setup, func, slow corner
     - -9.89 ns, 342 endpoints
     - -0.446 ns, 87 endpoints, TNS -11.91 ns
   * - setup, func, typical corner
     - -3.30 ns, 1 endpoint
     - met
   * - hold, both modes
     - -0.44, -0.32 and -0.25 ns (slow, typical, fast)
     - met at every corner, worst +0.005 ns (fast)
   * - electrical, slow corner
     - 30 slew and 20 capacitance misses
     - 0 slew and 10 capacitance misses (2 typical)
   * - antennas
     - 19 nets
     - 13 nets
   * - routing, LVS
     - 22 router shorts, one net shorted to both supplies
     - clean
   * - DRC, IR drop, power
     - 0, 0.33%, 96.14 mW
     - 0, 0.25% (2.95 mV), 91.85 mW
   * - port skew
     - hclk met, scan_clk 1.91 ns
     - hclk 0.521 ns (0.5), scan_clk 2.23 ns slow and 1.43 ns typical (1.2)
   * - regions (final floorplan check)
     - 70.6%, 71.3%, 70.6%, north within
     - 66.9%, 69.1%, 69.4%, 63.8%: passes

The setup misses are three classes. ``g_lane[3].u_lane.direction_word`` drives its FIFO's read select (-0.446 ns), ``g_lane[0].u_lane.probe_override`` reaches ``g_lane[4].u_lane.cfg[12]`` across the block (-0.438 ns, as at gr-7's global route), and ``ahb_hwdata`` reaches ``u_ahb.element_cfg`` (-0.12 ns). Lane 0's rotator, the whole of route-10's miss, is no longer among them.

The capacitance misses are on nine ``A_DOUT`` pins of capture memories 0, 1, 3, 4 and 6, whose view allows 64 fF (65.3 to 73.7 fF), and on ``u_ahb.read_select[5]`` (309.7 fF against 300). The 13 antenna nets include a test-tree net at the correlator's unpack gate (ratio 707.53, Metal3).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - route-13
   * - final floorplan and utilization
     - PASS
   * - clock report, slow corner, func
     - insertion clk_smp 3.29 ns (2.7), clk_smp2 3.50 and clk_smp4 3.45 ns (3.0); skew clk_smp 0.596 ns (met), clk_smp2 1.02, clk_smp4 1.07 and hclk 1.12 ns (0.6); crossing skew 0.49 to 0.66 ns (0.4); 24 clock pins over 0.25 ns (worst 0.479 ns)
   * - clock report, slow corner, shift
     - 29 clock pins over 0.25 ns, worst 1.150 ns at the test-mode delay buffers
   * - scan shift
     - SCAN SHIFT PASS: all eight chains shift on the final netlist (15,168 scan registers, 1,895 to 1,896 shifts a chain, 336 s)
   * - four-state reset simulation
     - RESET XSIM PASS, 8 seeds each, on the synthesized and the final netlist

Not run for route-13: the hand-off views (route-10's, with views-2's change, stand) and the integration notes, which keep route-10's figures.
