route-20: the size stage with the constraints read after the extraction, through sign-off
=========================================================================================

``make signoff SIGNOFF_ARGS=--record`` at seven threads in a fresh clone of 1e37dc3 (rtl-7, 1e9b5ac's hold delay cells and 1e37dc3's reading of the constraints after each extraction in the size stage), unchanged during the run, started at 19:11 (UTC, 2026-12-28) and ended at 20:32. Its build folder began as a copy of route-19's up to the ECO's database (synthesis to eco.odb with their stamps; no size, final, view or sign-off file). make found every stage to eco.odb up to date by the digests of its inputs, which 1e37dc3 does not change, and ran the size stage, finish, views, sign-off and the own checks. So route-20 is route-19's layout to the ECO with 1e37dc3's size stage, and its record is that of 1e37dc3.

Verdict: **SIGNOFF FAIL**, 26 checks passed: clocks fails on clk_smp's port skew at the slow corner, slack is open. antenna, electrical, routing, LVS, DRC, gatesim, equivalence, crossings, power and IR pass.

Size stage (1e37dc3)
--------------------

Before: -0.137 ns on the extraction, one capacitance miss, one antenna net, hold +0.021 ns in the flow's constraints and -0.004 ns in the test mode (route-19's size stage read +0.018 ns there: the port budgets now count from sign-off's register). 67 endpoints under the hold margin: 25 delay cells, 41 output ports left (``lo_phase`` and lane outputs in the test mode, the worst ``lo_phase[16]`` at -0.004 ns) and one pin with 1.88 ns of setup room left. 44 cells resized; first round clean with 3 antenna nets, second round clean with none. After: -0.032 ns, no capacitance miss, no antenna net, hold +0.028 ns and -0.004 ns. Kept.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - route-19
     - route-20
   * - setup, func, slow corner
     - -0.046 ns, 3 endpoints, TNS -0.103 ns (``ahb_hwdata[1]`` into ``ahb_hreadyout_reg``)
     - -0.032 ns, 1 endpoint, TNS -0.032 ns: ``element_apply[4]_reg/Q`` into ``g_lane[4].u_lane.cfg[39]_reg/D``. The port path is met
   * - hold and removal
     - shift output hold -0.005 ns at ``lo_phase[16]``
     - the same, -0.005 ns; met elsewhere
   * - port skew
     - clk_smp 0.5076 ns at the slow corner (0.5), 8 port registers over
     - the same tree: 0.5077 ns, 8 of 1,062 port registers over (lane 0's ``tx_word`` registers and ``capture_word[28]_reg``, 3.230 to 3.236 ns against a mean of 2.728 ns)
   * - electrical, antennas
     - none over
     - none over: worst capacitance ``solution_cfg[195]_reg/Q`` 299.4 fF of 300
   * - IR drop, power
     - 0.29%, 93.06 mW
     - 0.29% on VDD (3.47 mV) and 0.16% on VSS, 93.05 mW
   * - mutants, coverage, bench
     - 26 of 30, 16 of 20; 34.6 s
     - 26 of 30, 16 of 20; 99.61% of lines, 99.42% of branches; the six bench runs in 34.4 s of CPU time together

The setup path leaves element 4's APPLY copy, fans out through six buffers to the release selection of lane 4's configuration, and ends at a register behind element 4's release gate (clock at the gate's trunk). The size stage read it at -0.032 ns after sizing, and sizing alone does not reach it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - route-20
   * - floorplan and utilization, final database
     - PASS: 69.3%, 67.8%, 67.2% and 65.6%; core 65.5%, 81,040 cells placed
   * - clock report
     - FAIL, route-19's tree: insertion clk_smp 3.404 ns (2.7), clk_smp2 3.655 and clk_smp4 3.416 ns (3.0) at the slow corner, one capture memory's clock pin at 3.023 ns; skew 0.767, 1.059, 1.049 and 0.491 ns (0.6); crossing skew 0.562, 0.547 and 0.491 ns (0.4); 27 clock pins over 0.25 ns in func and 32 in shift at the slow corner. The divider check passes
   * - scan shift
     - SCAN SHIFT PASS: all eight chains on the final netlist
   * - four-state reset simulation
     - RESET XSIM PASS, 8 seeds each, on the synthesized and the final netlist

The hand-off views were written and are not a release.

What is left, and why
---------------------

- ``lo_phase[16]``'s output hold in the test mode (-0.005 ns): the size stage lists output ports but puts delay cells only in front of a cell's pin. A delay cell at the input of the port's buffer would serve.
- clk_smp's port skew (7.7 ps over on 8 registers): lane 0's port registers hang on late leaves of the tree that the ECO and size stages do not touch. Neither stage balances the tree for the port budgets.
- element 4's APPLY into lane 4's release selection (-0.032 ns): a fan-out path that sizing alone does not close; route-16 and route-17 had the same class (``config_release`` and the APPLY copies into the release banks).
