route-14: rtl-5 from a clean checkout
=====================================

``make signoff SIGNOFF_ARGS=--record`` at eight threads in a fresh clone of f77f7e9 (rtl-5, the ECO's capacitance margin and two antenna rounds), from an empty build folder. Every stage and the hand-off views ran. make then stopped at the floorplan check of the placed database, which fails on one beam-sum register (below). The rest of the target's recipe, ``signoff run --record`` and the project's own checks, was run by hand in the same clone with the Makefile's commands.

Verdict: **SIGNOFF OPEN**, 25 checks passed. antenna, slack, clocks and electrical are open, each on its ``signoff/pending`` row. Routing, LVS, DRC, gatesim, equivalence and the other checks pass. The floorplan check fails in the placed and the final database on the same register, and the clock report fails.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC, 2026-12-27)
     - figures
   * - synthesis, floorplan
     - 04:55
     - 123,356 cells, 15,186 registers
   * - placement
     - 05:07
     - clk_smp -0.133, clk_smp2 +0.108, hclk +0.429 ns (ideal clocks), TNS -1.83 ns, the figures of place-23
   * - tree, hold
     - 05:18
     - 0.00 ns after the tree's repairs; 622 hold buffers in func and 59 in shift
   * - global route
     - 05:26
     - -1.24 ns before its repairs, -0.23 ns and TNS -13.30 ns after; 190 diodes, 17 antenna nets left
   * - detailed route
     - 06:15
     - 0 router violations, 79 antenna nets, 6.46 m of wire
   * - ECO, setup and hold
     - 06:21
     - extraction -0.62 ns (both corners loaded), -0.49 ns after repair; 53 capacitance, 12 fan-out and 4 slew violations found, 55 buffers in 69 nets; hold at the fast corner -0.20 to +0.03 ns (28 buffers), shift +0.01 to +0.03 ns (11 buffers)
   * - ECO, route of every net
     - 07:12
     - 0 router violations
   * - ECO, antenna rounds
     - 07:50
     - 80 nets; round 1 at 10%, 126 diodes, 5 left; round 2 at 30%, 5 diodes, 2 left; both kept with 0 router violations
   * - finish, views
     - 07:59
     - VIEWS PASS, 10 views and 52 clock-pair lines
   * - ``signoff run``
     - 08:31
     - SIGNOFF OPEN, 25 passed

The stages took 3 h 6 min from the clone to the views.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - route-13
     - route-14
   * - setup, func, slow corner
     - -0.446 ns, 87 endpoints, TNS -11.91 ns
     - -0.417 ns, 38 endpoints, TNS -3.46 ns
   * - setup, typical and fast corners, shift
     - met
     - met
   * - hold, both modes
     - met at every corner, worst +0.005 ns
     - met at every corner, worst +0.006 ns (fast)
   * - electrical, slow corner
     - 0 slew and 10 capacitance misses
     - 4 slew misses (worst 2.895 ns against 2.507) and no capacitance miss
   * - antennas
     - 13 nets
     - 2 nets (Metal2, ratios 225.08 and 301.08)
   * - port skew
     - hclk 0.521 ns, scan_clk 2.23 ns
     - hclk 0.581 ns (1 of 648 registers), scan_clk met
   * - routing, LVS, DRC
     - clean
     - clean
   * - IR drop, power
     - 0.25%, 91.85 mW
     - 0.27% (3.2 mV), 91.88 mW
   * - mutants
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20 (f77f7e9's bench; tb-5's case, merged after, catches mutant 9)

The setup misses are four classes, read from sign-off's ``setup.rpt`` and from all 38 endpoints in the flow's own view with sign-off's slow SPEF, which gives the same -0.417 ns:

* ``u_engine.capture_index[6]`` into the odd captures' ``stage_data[47]`` and ``even_sample[23]`` (six endpoints, -0.30 to -0.42 ns). The last buffer, ``fanout13466`` (``sg13g2_buf_2``), drives nine loads from capture 1 to capture 7 over 930 um of the core's height, 383 fF with a 1.21 ns slew.
* lane 4's ``direction_fifo`` into its FIFO's ``sample_copy_inverted`` and ``fifo_out`` (-0.27 and -0.13 ns), the class of rtl-5's copy.
* ``config_release`` copies into the release banks of lanes 1, 4, 5, 6 and 7 (-0.12 ns to 0).
* ``u_clocks.u_smp_reset.stage2`` into element 1's release gate (-0.09 ns).

lane 0's ``running`` path of place-22 and route-13 is gone.

The slew misses are two ``sg13g2_a22oi_1`` gates, each driving one ``sg13g2_buf_8`` wire buffer about 390 um away (``_172242_`` to ``wire7046`` and ``_172338_`` to ``wire7045``). The ECO's last slew repair runs on the placement estimate ahead of the reroute, and sign-off's extraction of the routed nets reads 2.9 ns on both. The capacitance margin took the ten capacitance misses of route-13 to none.

The two antenna nets are ``cap_data[39]`` and ``cap_data[41]``, on Metal2 at a register and a multiplexer input. ant-2's third round at 50% cleared two of three such nets on route-13's database, and f77f7e9 did not have it.

The hclk port skew is one register, ``u_ahb.read_select[4]``, clocked at 2.016 ns against a mean of 2.598 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - route-14
   * - floorplan and utilization, placed and final databases
     - FAIL, ``macros/stage1_foot``: ``u_beam_sum.stage1[0]`` at 102.06 um, one row below the foot that starts at 105.84 um. The legalizer of the placement stage moved it, and CI's placement of the same commit failed alike (76ce7d6 locks the bus registers while legalizing, and CI and place-24 pass with it). Regions 67.2%, 68.7%, 69.7% and 63.7%, core 65.2%, all within their limits
   * - clock report, slow corner, func
     - insertion clk_smp 3.195 ns (2.7), clk_smp2 3.371 and clk_smp4 3.430 ns (3.0); skew clk_smp 0.506 ns (met), clk_smp2 0.782, clk_smp4 1.085 and hclk 1.011 ns (0.6); crossing skew 0.319 to 0.529 ns (0.4), two of four pairs over; 26 clock pins over 0.25 ns (worst 0.365 ns)
   * - clock report, slow corner, shift
     - 32 clock pins over 0.25 ns, worst 1.167 ns at the test-mode delay buffers
   * - scan shift
     - SCAN SHIFT PASS: all eight chains shift on the final netlist (15,184 scan registers, 1,897 to 1,898 shifts a chain, 317 s)
   * - four-state reset simulation
     - RESET XSIM PASS, 8 seeds each, on the synthesized (92 s) and the final netlist (104 s)

Not run: the integration notes keep route-10's figures. The hand-off views of this run were written but are not a release.
