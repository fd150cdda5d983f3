route-17: the lane-band blockage, hold delay cells and the size stage through sign-off
======================================================================================

``make signoff SIGNOFF_ARGS=--record`` at eight threads from an empty build folder, in a fresh clone
of main. The run began at 0e8606b (route-16's flow with bdf0ee6's partial placement blockage over
the lane bands, place-27) and took later flow commits by fast-forwarding the clone four times between
stages: make was stopped and started again at 4624058 during the detailed route (21:55, the route
stage run again from its start), at 8125e7a as the ECO stage began (22:43), and at dcc2cfc as the
size stage began (00:42, the size stage's first start at c3c66bc, 00:24, stopped). Each stage's
inputs are hashed when make reaches it, so every stage ran on the content of dcc2cfc's files,
and no stage that had finished was run again: the record is that of dcc2cfc. The clone's head at
sign-off was dcc2cfc.

Verdict: **SIGNOFF OPEN**, 26 checks passed, open: antenna, slack and electrical, each with a
pending row from route-16 (the rows' figures are route-16's; the misses are new). clocks, routing,
LVS, DRC, gatesim, equivalence, power and IR pass. The final floorplan check passes for the first
time since route-14; the clock report fails (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC, 2026-12-27 and 28)
     - figures
   * - synthesis, floorplan
     - 21:23
     - 123,624 cells (signoff's synthesis count), 67,808 after the floorplan stage
   * - placement (bdf0ee6's blockage)
     - 21:34
     - clk_smp -0.161, clk_smp2 +0.714, hclk +1.201 ns (ideal clocks), TNS -2.25 ns, as place-27
   * - tree, hold
     - 21:44
     - hold +0.03 ns after both passes
   * - global route
     - 21:52
     - -0.21 ns and TNS -11.05 ns after its repairs, as place-27
   * - detailed route
     - 22:42
     - 0 router violations, 66 antenna nets, 6.48 m of wire
   * - ECO, setup and hold
     - 22:48
     - extraction at the slow corner alone -0.36 ns (TNS -4.91 ns), -0.25 ns (TNS -1.16 ns) after repair (57 buffers in 99 nets, 1 cell resized); hold at the fast corner -0.22 to +0.03 ns (493 buffers), shift -0.07 to +0.03 ns (186 buffers). On the extraction read again, no func endpoint and one shift endpoint (``u_engine.u_correlator.unpack_buffer[0]_reg/D``, -0.008 ns) under the margin: one delay cell
   * - ECO, route of every net
     - 23:33
     - 2 slew and 32 capacitance violations, 33 buffers; the placement estimate read -0.78 ns, and -0.03 ns after 5 cells were resized up; 0 router violations
   * - ECO, antenna rounds
     - 00:23
     - 80 nets; round 1, 122 diodes, 5 left; round 2, 14 diodes, 3 left; round 3, 7 diodes, 1 left; all kept
   * - size
     - 01:17
     - before: -0.412 ns, 1 capacitance miss, 1 antenna net, hold +0.011 ns. Five drivers at 90% of their limit or more upsized, the antenna net buffered at its two clock gates (sg13g2_buf_16 and _8), 18 cells resized for setup; first round clean with 1 antenna net left, second round buffered it (sg13g2_buf_8) and ended clean with none. After: -0.335 ns, no capacitance miss, no antenna net, but hold -0.057 ns. **Not kept**: size.odb is eco.odb
   * - finish, views
     - 01:26
     - VIEWS PASS, 10 views and 52 clock-pair lines
   * - ``signoff run``
     - 02:03
     - SIGNOFF OPEN, 26 passed

The stages took 4 h 6 min from the clone to the views, the stops included, with the tests of eco-8
running beside them on four to six of the fifteen cores.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - route-16
     - route-17
   * - setup, func, slow corner
     - -0.182 ns, 42 endpoints, TNS -2.14 ns
     - -0.412 ns, 29 endpoints, TNS -1.72 ns
   * - setup, typical and fast corners, shift
     - met
     - met
   * - hold and removal
     - one endpoint at the fast corner, -0.043 ns in func and -0.007 ns in shift
     - func hold at the fast corner -0.019 ns on one endpoint, ``scan_in[1]`` into ``u_engine.u_solver.tx_sum_entries[110]_reg/SCD``; shift removal at the fast corner -0.026 ns on 4 endpoints, ``rst_smp_n`` into ``u_clocks.u_smp2_reset.stage1_reg/RESET_B``; route-16's endpoint met
   * - electrical, every corner
     - one capacitance miss, ``solution_cfg[233]_reg/Q`` 303.5 fF
     - one capacitance miss at the slow corner in both modes, ``g_lane[4].u_lane.cfg[18]_reg/Q`` at 331.7 fF (300 allowed); no slew or fan-out miss
   * - antennas
     - 4 nets
     - 1 net: net14395 on Metal3 at ``u_engine.g_capture[4].u_capture.u_stage_gate.u_cell/GATE`` (ratio 736.44)
   * - port skew
     - all met, hclk 0.424 ns
     - all met: hclk 0.418, clk_smp 0.401, clk_smp4 0.316 (0.651 allowed) and scan_clk 0.863 ns (1.2 allowed)
   * - routing, LVS, DRC, gatesim, equivalence
     - pass
     - pass
   * - IR drop, power
     - 0.27%, 93.68 mW
     - 0.32% on VDD (3.80 mV) and 0.19% on VSS, 93.18 mW
   * - mutants, coverage, bench
     - 27 of 30, 16 of 20; 99.61% and 99.41%; 36.9 s
     - 27 of 30, 16 of 20; 99.61% of lines, 99.41% of branches; the six bench runs in 38.0 s of CPU time together (38.2 s wall)

The worst path of each slow-corner group with a miss, from sign-off's report:

.. list-table::
   :header-rows: 1

   * - class
     - worst
   * - ``u_engine.capture_sample`` into the eight capture units' stage clock gates (``u_stage_gate``)
     - -0.412 ns (``g_capture[6]``) and -0.339 ns (``g_capture[0]``)
   * - the clk_smp reset into element 1's release gate (route-16's worst)
     - -0.214 ns
   * - lane 0's rotator (``u_fifo.sample_copy_inverted[11]`` into ``u_rotator.q_sin_high[13]``)
     - -0.124 ns
   * - ``config_release[0]`` into lane 0's ``cfg_tx_bypass``
     - -0.111 ns

The worst path leaves ``capture_sample_reg`` (an sg13g2_sdfrbpq_2, 242 fF on its Q, 0.91 ns),
passes a nand2, a fan-out buffer, an inv_4 driving 361 fF and a second fan-out buffer, and reaches
``wire14396``, an sg13g2_buf_16 that drives 630 fF to the clock gates' enable net, arriving at
7.33 ns. The enable net is the one that breaks the antenna rule (net14395, at
``g_capture[4]``'s gate). The capture units stand in both pair rows, so one register's enable
crosses most of the die; with the lane bands' blockage the lanes' logic moved north (place-27),
and the path is new in the classes.

The size stage had resized this cone and buffered the antenna net, and read -0.335 ns after its
route, but it also upsized ``u_ahb.element_cfg[66]_reg`` (272 fF, 91% of its limit), whose faster Q
then missed hold into ``u_ahb.u_registers.apply_snapshot[149]_reg/SCD`` by -0.057 ns at the fast
corner, so its rule kept eco.odb. 72a7123, after this run, upsizes only drivers over their
limit: on a copy of this run's eco.odb the stage then read -0.366 ns, no capacitance miss, no
antenna net and hold unchanged at +0.011 ns, and kept its result (eco-8); that flow has not been
through sign-off.

The func hold miss and the shift removal miss are new, and both start at ports. The size stage's
hold reading uses the flow's constraints, with ``scan_en`` free, and did not show them
(+0.011 ns); the ECO's hold sessions ended at +0.03 ns in both.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - route-17
   * - floorplan and utilization, placed database
     - PASS (make's ``check-floorplan``)
   * - floorplan and utilization, final database
     - PASS: bands 0, 1 and 2 and the north strip at 65.9%, 68.3%, 68.6% and 66.3% (route-16: 68.8%, 69.3%, 70.8% and 64.2%), core 65.6%, 81,451 cells placed; the stage-1 foot passes
   * - clock report, slow corner, func
     - FAIL: insertion clk_smp 3.257 ns (2.7), clk_smp2 3.465 and clk_smp4 3.300 ns (3.0); skew clk_smp 0.761, clk_smp2 1.054, clk_smp4 0.929 and hclk 0.801 ns (0.6); crossing skew 0.535, 0.567 and 0.567 ns on three pairs (0.4); 35 clock pins over 0.25 ns (66 in route-16), worst 0.397 ns at ``clock_tree_3557/A`` (clk_smp2). The divider check passes
   * - clock report, slow corner, shift
     - FAIL: 40 clock pins over 0.25 ns (71 in route-16), worst 1.186 ns at the test-mode delay buffers (``clock_test_1/A``)
   * - clock report, typical and fast corners
     - FAIL on skew (clk_smp2 0.722 and clk_smp4 0.631 ns at the typical corner) and on clock-path slew at both corners
   * - scan shift
     - SCAN SHIFT PASS: all eight chains shift on the final netlist (15,192 scan registers, 1,898 to 1,899 shifts a chain)
   * - four-state reset simulation
     - RESET XSIM PASS, 8 seeds each, on the synthesized (84 s) and the final netlist (83 s); make then ended with its error status from the failing checks (02:19)

Not run: the integration notes keep route-10's figures. The hand-off views of this run were written but are not a release.
