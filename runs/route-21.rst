route-21: rtl-8 and rtl-9 laid out anew, with the second size pass
===================================================================

``make signoff SIGNOFF_ARGS=--record`` at eight threads from an empty build folder, in a fresh clone of f5ff497 (rtl-8's calibration and reset-crossing mends, rtl-9's APPLY snapshot at the commit, e0794aa's input delay on ``rst_smp_n`` and 8c33989's second size pass), started at 15:10 (UTC, 2026-12-29). Every stage to the ECO's database ran in that clone (relD below). Its make was stopped once in the size stage's resize session (17:23, by a command meant for the test bed below) and started again, and the size stage then ran from its first session. Its size stage showed two faults of the stage itself, each mended in main, and the size stages, finish, views and sign-off were run again in a second clone of 56b6daa (relE), whose build folder began as a copy of relD's, so that make found every stage to ``eco.odb`` up to date by its stamp and ran from the size stage on. The record is that of 56b6daa's flow on f5ff497's RTL, and its figures are in ``runs/signoff.csv``.

Verdict: **SIGNOFF FAIL**, 28 checks passed: slack fails on setup alone. clocks (port skew at every corner), electrical, antenna, routing, parasitics, DRC, LVS, equivalence, crossings, gatesim, power and IR pass. The run's own pending file held no row for slack, so the verdict is FAIL rather than OPEN; main's signoff/pending now carries that row.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures
   * - synthesis, floorplan, placement
     - 15:18
     - 124,898 cells from synthesis (2,390,267 um2); at placement clk_smp -0.181 ns (TNS -1.536 ns), clk_smp2 +0.667 ns, hclk +0.254 ns
   * - tree, hold, global route
     - 15:34
     - -0.25 ns after the tree; hold at the flow's margin (+0.03 ns) in both modes; -0.83 ns at the global route (TNS -30.32 ns) and -0.69 ns (TNS -13.46 ns) after its repairs, overflow 0
   * - detailed route
     - 16:01
     - 0 router violations, 87 antenna nets
   * - ECO
     - 17:05
     - -0.32 ns (TNS -3.45 ns) before its repair and -0.03 ns (TNS -0.06 ns) after it on the placement estimate; hold +0.03 ns in both modes after its delay cells; antenna rounds 102, 10, 5 and 2 nets, the router clean in each
   * - size, relD
     - 17:53
     - before: -0.254 ns on the extraction, 2 capacitance misses (``u_ahb.read_select[9]_reg/Q`` 339 fF and ``u_ahb.capture_select[4]_reg/Q`` 313 fF, of 300), 2 antenna nets, hold +0.016 ns (flow's constraints) and +0.010 ns (test mode). 50 delay cells at 50 endpoints under the margin, 71 cells resized, two antenna buffers; round 1 clean with one antenna net, round 2 upsized ``fanout8894`` and ended clean with none. After: -0.260 ns, no capacitance miss, no antenna net, hold +0.028 and +0.028 ns. The stage's rule of 8c33989 kept nothing, because setup read 6 ps worse
   * - size2, relD
     - 18:16
     - 3 delay cells, 4 cells resized, -0.259 ns, hold +0.030 ns in both modes; kept
   * - sign-off, relD (stopped after routing)
     - 18:31
     - parasitics and routing fail on two nets, ``net8894`` and ``net8893``, the input and output of ``fanout8894``: its pins moved with the upsizing, and the router did not reach them (below). slack failed at -0.258 ns on 27 endpoints. antenna, electrical, crossings, equivalence, bench, coverage, grid, placement, macros and structure passed
   * - size, size2, relE (56b6daa)
     - 19:19
     - size: the same readings and changes as relD's pass (-0.254 to -0.260 ns, both capacitance misses and both antenna nets removed, hold +0.028 ns in both modes), kept under c44b53d's rule; no RCX-0114 warning on the extraction. size2: 3 delay cells, 4 cells resized, -0.259 ns, hold +0.030 ns in both modes, kept
   * - finish, views, sign-off, own checks, relE
     - 20:06
     - VIEWS PASS (10 views, 52 clock-pair lines)

The size stage's faults
-----------------------

The stage keeps its result only if no reading gets worse. In relD it removed both capacitance misses and both antenna nets and read 6 ps less setup slack on the rerouted wires of an endpoint that no resize reaches, so it kept nothing. Where setup already fails, c44b53d keeps a result that removes capacitance, slew or antenna misses with up to 0.010 ns less setup slack. In relD the stage's last session was run again with that rule by hand, on the same database and saved readings, and kept the result, so that its size2 pass ran on it.

The stage's second antenna round resizes a driver in place when a larger cell has enough gate area. It closed the global router's incremental mode only where antenna buffers or hold delay cells split a net, so after a resize alone the nets of the resized cell kept their old guides and wires, and the router left both of ``fanout8894``'s pins unreached (``net8893 (fanout8894/X on Metal1 at 802.742 1109.223 um does not reach _158520_/A)``). The extraction warned of it (RCX-0114) and the stage, which counts router violations only, did not. 56b6daa closes the mode before every detailed route of the stage.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - route-20
     - route-21
   * - setup, func, slow corner
     - -0.032 ns, 1 endpoint (``element_apply[4]`` into lane 4's ``cfg[39]``)
     - -0.258 ns, 27 endpoints, TNS -3.40 ns: ``u_config.release_open_reg/Q`` into ``g_lane[0].u_lane.cfg[20]_reg/D`` and 23 more of lane 0's configuration, and lane 1's ``u_rotator.imag_sum[9:11]``. Met at the typical and fast corners and in shift
   * - hold and removal
     - shift output hold -0.005 ns at ``lo_phase[16]``
     - met at every corner in both modes: hold +0.030 ns (func and shift, fast corner), output hold +0.049 ns, removal +0.092 ns
   * - port skew
     - clk_smp 0.5077 ns at the slow corner, 8 registers over
     - met: clk_smp 0.287 ns, hclk 0.350, clk_smp4 0.345 and scan_clk 1.025 ns at the slow corner, 0 registers over
   * - electrical, antennas
     - none over
     - none over: worst capacitance ``solution_cfg[192]_reg/Q`` 294.6 fF of 300
   * - routing, parasitics, DRC, LVS
     - clean
     - clean (DRC without the kit's extra rules and density, which ``signoff`` leaves out at this size)
   * - IR drop, power
     - 0.29%, 93.05 mW
     - 0.27% on VDD (3.19 mV) and 0.17% on VSS, 91.77 mW
   * - mutants, coverage, bench
     - 26 of 30, 16 of 20; 34.4 s (six runs)
     - 26 of 30, 16 of 20; 99.62% of lines, 99.32% of branches; 11 runs pass, 57 s of CPU time together beside the other checks

The setup misses
----------------

Both groups lose to the clock tree. On the size stage's extraction, lane 0's configuration registers are clocked at 2.717 ns and ``u_config.release_open_reg`` at 2.946 ns, and the path runs 5.1 ns through about twenty fan-out buffers of the release selection. Lane 1's ``imag_sum`` registers are clocked at 2.546 ns and the rotator's ``i_sin_low`` registers at 3.141 ns. The paths that leave the failing registers have 1.51 ns (lane 0's configuration) and 3.77 ns (lane 1's sums) to spare, so a later leaf for those registers alone would meet both groups. No stage of the flow sets such skew, and the size stage resizes only. The ECO's repair read -0.03 ns on its placement estimate and the extraction -0.254 ns, so the ECO does not see these paths as the extraction does.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - route-21
   * - floorplan and utilization, final database
     - PASS: 68.3%, 68.4%, 67.8% and 66.1%; core 65.7%, 81,675 cells placed
   * - clock report
     - FAIL: insertion clk_smp 3.256 ns (2.7), clk_smp2 3.371 and clk_smp4 3.475 ns (3.0) at the slow corner; skew clk_smp 0.567 ns (met), clk_smp2 0.810, clk_smp4 1.093 and hclk 0.919 ns (0.6); crossing skew 0.565, 0.555 and 0.546 ns (0.4); clock-path slew over 0.25 ns on 24 pins in func and 29 in shift at the slow corner (worst 0.449 ns at a clk_smp4 tap buffer and 1.322 ns at the test-mode delay buffers). The divider check passes
   * - scan shift
     - SCAN SHIFT PASS: all eight chains on the final netlist
   * - four-state reset simulation
     - RESET XSIM PASS, 8 seeds each, on the synthesized and the final netlist

Also run
--------

A second clone of 8c33989 (the RTL before rtl-9) was run beside relD at six threads as a test bed for the size2 pass, and stopped in the ECO when relD had passed it. Its placement read -0.776 ns (``config_release[4]`` into lane 4's configuration, as in the lost runs of the day before), its global route -0.59 ns after repair. rtl-9's placement came out 0.6 ns better with 124,898 cells against 123,280, from a change of 344 selects in the register file, so the two placements differ by the placer's path and not by the change.

What is left, and why
---------------------

- func setup at the slow corner (-0.258 ns, 27 endpoints): useful skew on the two capture groups, as above, or a shorter release selection.
- the clock tree's insertion, skew of the divided clocks and hclk, crossing skew and clock-path slew, as the clock report gives (a pending row, as in route-20).
- the bench's CPU time, 42 to 57 s against the 40 s aim.
