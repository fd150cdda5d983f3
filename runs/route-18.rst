route-18: route-17's flow with 72a7123's size stage, through sign-off
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` at eight threads from an empty build folder, in a fresh clone of 8f35d73 (route-17's flow with 72a7123: the size stage upsizes only drivers over their capacitance limit), unchanged during the run. It ran from 16:37 to 19:45 (UTC, 2026-12-28) beside route-19 (seven threads) and, from 17:25, eco-9's test (four threads) on the fifteen cores.

Verdict: **SIGNOFF FAIL**, 25 checks passed. slack is open. antenna and electrical fail only on their pending rows, from route-17, under which nothing failed ("remove the row"): no net breaks an antenna rule and no pin breaks an electrical limit. clocks, routing, LVS, DRC, gatesim, equivalence, power and IR pass.

Every stage up to the size stage gave route-17's figures: clk_smp -0.161 ns at placement (TNS -2.25 ns), -0.21 ns (TNS -11.05 ns) after the global route's repairs, 66 antenna nets after the detailed route, -0.36 and -0.25 ns in the ECO's setup session, 493 and 186 hold buffers, one delay cell (``u_engine.u_correlator.unpack_buffer[0]_reg/D``, shift), antenna rounds 80, 5, 3 and 1. The run repeats at a fixed thread count.

Size stage (72a7123)
--------------------

Before: -0.412 ns on the extraction, one capacitance miss, one antenna net, hold +0.011 ns. After: -0.366 ns, no capacitance miss, no antenna net, hold +0.011 ns; 20 cells resized, router clean in its first round; kept, as on the copy of route-17's database in eco-8.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - route-17
     - route-18
   * - setup, func, slow corner
     - -0.412 ns, 29 endpoints, TNS -1.72 ns
     - -0.366 ns, 4 endpoints, TNS -0.791 ns: ``u_engine.capture_sample_reg/Q`` into ``g_capture[6].u_capture.u_stage_gate``'s GATE
   * - hold and removal
     - func hold -0.019 ns (``scan_in[1]``), shift removal -0.026 ns (``rst_smp_n``, 4 endpoints)
     - func hold -0.0193 ns on the same endpoint (``scan_in[1]`` into ``u_engine.u_solver.tx_sum_entries[110]_reg/SCD``); shift removal -0.0227 ns on 4 endpoints (``rst_smp_n`` into ``u_clocks.u_smp2_reset.stage1_reg/RESET_B``)
   * - electrical, antennas
     - one capacitance miss, one antenna net
     - none; the two pending rows fail the checks as stale
   * - port skew
     - all met
     - all met: clk_smp 0.402, hclk 0.417, clk_smp4 0.315 ns, scan_clk 0.863 ns
   * - routing, LVS, DRC, gatesim, equivalence, crossings
     - pass
     - pass
   * - IR drop, power
     - 0.32%, 93.18 mW
     - 0.32% on VDD (3.80 mV) and 0.19% on VSS, 93.18 mW
   * - mutants, coverage, bench
     - 27 of 30, 16 of 20; 99.61%, 99.41%; 38.0 s
     - 27 of 30, 16 of 20; 99.61% of lines, 99.41% of branches; the six bench runs in 44.5 s of CPU time together, with route-19's sign-off and eco-9 on the machine

The two port-driven misses are route-17's, with the flow's hold readings still showing neither: the cause is eco-9's finding below and route-20's change.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - route-18
   * - floorplan and utilization, final database
     - PASS: 65.9%, 68.3%, 68.6% and 66.3%, as route-17
   * - clock report
     - FAIL, route-17's tree: insertion clk_smp 3.255 ns (2.7), clk_smp2 3.465 and clk_smp4 3.299 ns (3.0) at the slow corner; skew 0.759, 1.054, 0.929 and 0.800 ns (0.6); crossing skew 0.536, 0.568 and 0.569 ns (0.4); 34 clock pins over 0.25 ns in func and 39 in shift at the slow corner. The divider check passes
   * - scan shift
     - SCAN SHIFT PASS: all eight chains on the final netlist (15,192 scan registers)
   * - four-state reset simulation
     - RESET XSIM PASS, 8 seeds each, on the synthesized and the final netlist

The hand-off views were written (views stage) and are not a release.

Port budgets in the flow's readings
-----------------------------------

On route-18's final database (size.odb with the size stage's extraction), a session of the flow read ``rst_smp_n``'s removal at ``u_smp2_reset.stage1`` at +0.09 ns in the test mode with both corners, and +0.15 ns at the fast corner alone, where sign-off reads -0.0227 ns. The input delay counts from a register chosen as the one at the mean clock arrival when the SDC is read (the kit's ``at_mean_arrival``). The flow reads the SDC with the database, before the extraction, so it takes another register (arrival 1.52 or 1.57 ns against sign-off's 1.402 ns at ``u_ahb.element_cfg[96]_reg``). Read again after the extraction, the constraints gave -0.0227 ns, sign-off's figure, at the fast corner alone (-0.0279 ns with both corners). 1e37dc3 reads them again in the size stage; route-20 ran it.
