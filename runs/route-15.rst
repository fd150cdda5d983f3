route-15: rtl-6, the hclk lift, the ECO at the slow corner and three antenna rounds
===================================================================================

``make signoff SIGNOFF_ARGS=--record`` at eight threads from an empty build folder, in a fresh clone of 2dfccca (rtl-6, tb-5, the bus registers locked while legalizing, the third antenna round, the hclk lift in the tree stage, and the ECO's 20% slew margin). During the route stage the clone was fast-forwarded to 215b4e4, which changes only flow/eco.tcl (the ECO's setup session at the slow corner alone). Every stage takes its inputs by content (the Makefile's stamps), and the ECO stage's stamp was written after the change, so every stage ran on the inputs of a clean checkout of 215b4e4. make ran every stage, the views, the floorplan checks and the whole sign-off recipe, which ended in failure as below.

Verdict: **SIGNOFF FAIL**, 25 checks passed. clocks and electrical fail only on their ``signoff/pending`` rows, which route-14 needed and this run does not: every other item of both passes (the hclk port skew at 0.411 ns, and no slew or capacitance miss). antenna and slack are open. Routing, LVS, DRC, gatesim, equivalence, power and IR pass. The final floorplan check and the clock report fail (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC, 2026-12-27)
     - figures
   * - synthesis, floorplan
     - 10:03
     - 123,624 cells
   * - placement
     - 10:13
     - clk_smp -0.098, clk_smp2 +0.580, hclk +1.063 ns (ideal clocks), TNS -1.56 ns, the figures of place-25; the floorplan check passes
   * - tree, hold
     - 10:24
     - the hclk lift found no register more than 0.12 ns ahead of the mean (earliest 0.069 ns ahead) and added no buffer; 0.00 ns after the tree's repairs; 594 hold buffers in func and 57 in shift
   * - global route
     - 10:32
     - -0.78 ns before its repairs, -0.25 ns and TNS -14.11 ns after (both corners loaded); 237 diodes and 195 jumpers, 34 antenna nets left
   * - detailed route
     - 11:19
     - 0 router violations, 82 antenna nets, 6.49 m of wire
   * - ECO, setup and hold
     - 11:23
     - extraction at the slow corner alone -0.22 ns (TNS -3.87 ns), -0.12 ns (TNS -1.13 ns) after repair: 11 fan-out and 61 capacitance violations, 56 buffers in 71 nets, 12 cells resized; hold at the fast corner -0.21 to +0.03 ns (6 buffers), shift -0.14 to +0.03 ns (133 buffers)
   * - ECO, route of every net
     - 12:11
     - electrical repair with 20% margins: 2 slew and 26 capacitance violations, 28 buffers; the session's placement estimate then read -1.33 ns (eco-6); 0 router violations
   * - ECO, antenna rounds
     - 13:03
     - 93 nets; round 1 at 10%, 161 diodes, 9 left; round 2 at 30%, 12 diodes, 3 left; round 3 at 50%, 4 diodes, 2 left; all three kept with 0 router violations
   * - finish, views
     - 13:13
     - VIEWS PASS, 10 views and 52 clock-pair lines
   * - ``signoff run``
     - 13:48
     - SIGNOFF FAIL, 25 passed

The stages took 3 h 12 min from the clone to the views.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - route-14
     - route-15
   * - setup, func, slow corner
     - -0.417 ns, 38 endpoints, TNS -3.46 ns
     - -1.473 ns, 147 endpoints, TNS -83.31 ns
   * - setup, typical and fast corners, shift
     - met
     - met
   * - hold
     - met at every corner in both modes, worst +0.006 ns
     - one endpoint at the fast corner, -0.051 ns in func and -0.015 ns in shift; met elsewhere (typical func +0.003 ns)
   * - electrical, every corner
     - 4 slew misses (worst 2.895 ns against 2.507), no capacitance miss
     - none
   * - antennas
     - 2 nets (Metal2, ratios 225.08 and 301.08)
     - 2 nets (Metal2, ratios 319.56 and 338.98)
   * - port skew
     - hclk 0.581 ns (1 of 648 registers), scan_clk met
     - all met: hclk 0.411 ns, clk_smp 0.372 ns, clk_smp4 0.393 ns (0.651 allowed), scan_clk 0.990 ns (1.2 allowed)
   * - routing, LVS, DRC, gatesim, equivalence
     - pass
     - pass
   * - IR drop, power
     - 0.27%, 91.88 mW
     - 0.27% (3.29 mV), 93.67 mW
   * - mutants, coverage, bench
     - 26 of 30, 16 of 20
     - 27 of 30, 16 of 20; 99.61% of lines, 99.41% of branches; the six bench runs in 33.8 s together

The setup miss is one cone: ``g_lane[0].u_lane.probe_override`` into ``tx_out_q[56]`` and the other transmit output registers that it selects. The ECO's setup session split the 0.766 pF fan-out net of ``fanout11111`` under three ``sg13g2_buf_2`` (``fanout13522`` to ``fanout13524``). The session reads its timing from the extraction of the routed wires, which has no parasitics for the new nets, so it read them as ideal wires and the path at +0.449 ns. Once rerouted, ``fanout13524`` drives 0.200 pF (0.52 ns) and the path reads -1.473 ns at sign-off. eco-6 gives the reading and the change in 7046051: the ECO's route session resizes cells for setup on its placement estimate, which sees those nets, after its electrical repair. On route-15's hold database that took the session's reading from -1.33 to -0.20 ns. It has not been routed.

The classes of route-14 are gone or smaller on the flow's own reading at the end of the ECO's setup session (-0.12 ns, 40 endpoints): rtl-6 removed ``capture_index`` into the odd captures, lane 4's FIFO path is not among the twelve worst, and the ``config_release`` copies into lanes 3, 4 and 5's release banks (-0.12 to -0.04 ns) and the clk_smp reset into element 1's release gate (-0.05 ns) remain.

The hold miss is ``u_engine.u_sequencer.run_settings[113]`` into ``u_engine.solve_settings[113]``, which the ECO's hold session (fast corner alone, extraction with placement estimates for new nets) left at +0.03 ns or better.

The two antenna nets are not route-14's two. The third round at 50% cleared one of three, as in ant-2.

The slew misses of route-14 are gone with the ECO's 20% slew margin, and the hclk port skew is met, although the lift added nothing: on this placement the tree stage read no hclk register more than 0.069 ns ahead of the mean.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - route-15
   * - floorplan and utilization, placed database
     - PASS (make's ``check-floorplan``)
   * - floorplan and utilization, final database
     - FAIL, ``utilization/band2`` at 70.8% (70% allowed; route-14 69.7%). Bands 0 and 1 and the north strip at 68.8%, 69.3% and 64.2%, core 65.8%, 82,015 cells placed. The stage-1 foot passes: 193 registers, none outside it
   * - clock report, slow corner, func
     - FAIL: insertion clk_smp 3.279 ns (2.7), clk_smp2 3.299 and clk_smp4 3.346 ns (3.0); skew clk_smp 0.735, clk_smp2 0.986, clk_smp4 1.051 and hclk 0.938 ns (0.6); crossing skew 0.647, 0.466 and 0.473 ns on three of four pairs (0.4); 70 clock pins over 0.25 ns, worst 0.876 ns at ``clock_leaf_868/A``, one of eight leaf buffers on the trunk of ``u_ahb.u_registers.g_element[5]``'s transmit pair clock gate. The divider check passes
   * - clock report, slow corner, shift
     - FAIL: 75 clock pins over 0.25 ns, worst 1.154 ns at the test-mode delay buffers
   * - clock report, typical and fast corners
     - FAIL on skew, crossing skew and clock-path slew at the typical corner, on clock-path slew and the sign-off hold miss (-0.051 ns) at the fast corner, and on clock-path slew in shift at both
   * - scan shift
     - SCAN SHIFT PASS: all eight chains shift on the final netlist (15,192 scan registers, 1,898 to 1,899 shifts a chain)
   * - four-state reset simulation
     - RESET XSIM PASS, 8 seeds each, on the synthesized (117 s) and the final netlist (115 s); make then ended with its error status from the failing checks (14:07)

Not run: the integration notes keep route-10's figures. The hand-off views of this run were written but are not a release.
