route-19: rtl-7 and the size stage's hold delay cells, through sign-off
=======================================================================

``make signoff SIGNOFF_ARGS=--record`` at seven threads from an empty build folder, in a fresh clone of ebe37da (rtl-7 on route-18's flow), beside route-18. The clone was fast-forwarded twice while stages ran, with no stage's inputs changed by it until the size stage:

- to 1e9b5ac (the size stage's hold delay cells, eco-9) during the ECO's antenna rounds. make reads its recipe when it starts, so it was stopped as the size stage's first session began (18:50) and started again; every finished stage was up to date by its stamp, and the size stage ran from its start with 1e9b5ac's seven sessions;
- to 20ba595 (the pending rows of route-18) during the size stage, before sign-off read them.

The record is that of 1e9b5ac's flow on ebe37da's RTL; the clone's head at sign-off was 20ba595. The run began at 16:44 and ended at 20:13 (UTC, 2026-12-28).

Verdict: **SIGNOFF FAIL**, 26 checks passed: clocks fails on one port-skew item, slack is open. antenna and electrical pass, with no pending row. routing, LVS, DRC, gatesim, equivalence, crossings, power and IR pass.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures
   * - synthesis, floorplan, placement
     - 16:52
     - 123,173 cells from synthesis (16 more registers: ``u_even_copies`` and ``u_odd_copies``); clk_smp TNS -2.92 ns at placement
   * - tree, hold, global route
     - 17:04
     - -0.42 ns (TNS -17.63 ns) after the global route's repairs, worst in lane 4's rotator (``i_sin_low[4]`` into ``imag_sum[11]``), against route-18's -0.21 ns: the placement moved with the RTL change
   * - detailed route
     - 17:34
     - 0 router violations, 96 antenna nets
   * - ECO
     - 18:49
     - extraction at the slow corner alone -0.20 ns (TNS -3.73 ns; route-18: -0.36 ns), -0.08 ns (TNS -1.04 ns) after repair; hold at the fast corner -0.21 ns before repair (176 buffers), shift -0.03 ns (20 buffers); one delay cell in each hold session on the extraction read again; antenna rounds 89, 5, 1 and 1, all kept
   * - size (1e9b5ac)
     - 19:21
     - before: -0.137 ns, 1 capacitance miss, 1 antenna net, hold +0.021 ns (flow's constraints) and +0.018 ns (test mode). 31 endpoints under the hold margin, 30 delay cells (one left, 1.88 ns of setup room); 48 cells resized; first round clean with 3 antenna nets, second round clean with none. After: -0.026 ns, no capacitance miss, no antenna net, hold +0.028 and +0.031 ns. Kept
   * - finish, views, sign-off, own checks
     - 20:13
     - 

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - route-18
     - route-19
   * - setup, func, slow corner
     - -0.366 ns, 4 endpoints, TNS -0.791 ns (``capture_sample`` into the stage gates)
     - -0.046 ns, 3 endpoints, TNS -0.103 ns: ``ahb_hwdata[1]`` into ``ahb_hreadyout_reg/D``. The capture gates are off the list
   * - hold and removal
     - func hold -0.0193 ns (``scan_in[1]``), shift removal -0.0227 ns (``rst_smp_n``)
     - both met. Shift output hold -0.005 ns at the fast corner on one port, ``lo_phase[16]_reg/Q`` to ``lo_phase[16]``
   * - port skew
     - all met (clk_smp 0.402 ns)
     - clk_smp at the slow corner 0.5076 ns against 0.5: 8 of 1,062 port registers over, lane 0's ``tx_word`` registers and ``capture_word[28]_reg`` at 3.230 to 3.236 ns against a mean of 2.728 ns. Met at the typical and fast corners and for the other clocks
   * - electrical, antennas
     - none over (stale pending rows)
     - none over: worst capacitance ``solution_cfg[195]_reg/Q`` 299.5 fF of 300
   * - IR drop, power
     - 0.32%, 93.18 mW
     - 0.29% on VDD (3.47 mV) and 0.16% on VSS, 93.06 mW
   * - mutants, coverage, bench
     - 27 of 30, 16 of 20; 44.5 s
     - 26 of 30, 16 of 20 (rtl-7's draw); 99.61% of lines, 99.42% of branches; the six bench runs in 34.6 s of CPU time together

The setup path starts at a port: its input delay of 4.0 ns counts from ``u_ahb.u_registers.apply_snapshot[29]_reg/CLK`` (2.411 ns), and the path holds a hold delay cell (``hold13972``, 1.01 ns) from the hold stage. The size stage read -0.026 ns worst on its own constraints, which counted the budget from another register (route-18's finding). The output hold miss and the port skew are also at ports; the size stage listed no port endpoint under its margin, for the same reason.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - route-19
   * - floorplan and utilization, final database
     - PASS: 69.3%, 67.8%, 67.2% and 65.6%
   * - clock report
     - FAIL: insertion clk_smp 3.404 ns (2.7), clk_smp2 3.655 and clk_smp4 3.416 ns (3.0) at the slow corner, and one capture memory's clock pin at 3.023 ns; skew 0.766, 1.059, 1.049 and 0.491 ns (0.6; hclk met); crossing skew 0.562, 0.547 and 0.491 ns (0.4); 27 clock pins over 0.25 ns in func and 32 in shift at the slow corner. The divider check passes
   * - scan shift
     - SCAN SHIFT PASS: all eight chains on the final netlist
   * - four-state reset simulation
     - RESET XSIM PASS, 8 seeds each, on the synthesized and the final netlist
