route-8: clean-checkout make signoff of commit 5fe0e11, to its verdict
======================================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 5fe0e11, eight threads (``FLOW_THREADS`` default), ``SIGNOFF_JOBS`` 10, empty build folder, started at 06:10. From its route stage on, the tests of hold-1 ran beside it, at four threads (the first few short timing sessions at eight). ``signoff run`` ended at 10:53 and the own checks at 11:03; sign-off's verdict was **SIGNOFF FAIL**: 25 checks passed, antenna, slack, clocks and electrical were open (on the pending list), and record failed only because the pending list still held its row (``nothing fails under the pending row masthead_pac:record: remove the row``). ``runs/signoff.csv`` is this run's record. The pending list was then brought to this run's misses (``signoff/pending``), and ``signoff run -j 10`` was run again in the same clone on the same database with that list and without ``--record`` (``--out build/signoff/masthead_pac_open``, 10:53 to 11:29): **SIGNOFF OPEN**, 26 checks passed, record among them, with antenna, slack, clocks and electrical open and the same figures.

.. image:: route-8.png
   :width: 450

The picture is the final layout (``scripts/layout_image.py`` on ``build/masthead_pac/final.def``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis, floorplan, place
     - 66,102 cells (ABC buffers removed; 121,025 in sign-off's count of the synthesized netlist), 14,968 flops; as route-7 up to the tree
   * - cts
     - setup 0.00 ns at the end of the stage (placement parasitics), as route-7
   * - hold
     - 1,298 endpoints, fast corner -0.51 ns before and +0.03 ns after, 1,350 buffers; design area 2,308,431 um2 (59%)
   * - groute
     - overflow 0, wirelength 9.44 m; setup -2.81 ns, TNS -341 ns before the stage's repairs and -0.51 ns, TNS -61 ns after (global-route parasitics, both corners; the figures of gr-2)
   * - route
     - detailed route in 39.0 minutes, 0 violations; started 07:10
   * - eco, repairs
     - extracted parasitics, both corners: setup -3.39 ns and hold -1.65 ns before (route-7: -4.59 and -1.65); ``repair_design`` 117 slew and 195 capacitance misses, 149 buffers, 50 resized cells; setup repair 818 endpoints, 163 cells upsized and 93 pin swaps, -0.964 ns, TNS -104 ns (route-7: -3.18 ns); hold repair 1,493 endpoints, 2,055 buffers (+2.3% area), -0.547 ns, TNS -2.77 ns left (RSZ-0064); legalization at most 166 um
   * - eco, route
     - 81,411 nets routed again from their guides in 53 minutes: 42,663, 11,877, 10,816, 308 and 0 violations
   * - eco, antennas
     - 632 nets over the ratio; one round inserted 1,365 diodes, and its detailed route took 62 minutes: 33,583, 4,954, 4,042, 912, 294, 125, 76, 49, 49 and 0 violations; 55 nets over the ratio left (``eco_antenna_1.rpt``)
   * - finish, views
     - GDS, design area 2,381,769 um2 (60%); LEF, netlist, SPEF and Liberty at the slow and fast corners and both modes' SDC, 10:05 to 10:09
   * - ``signoff run``
     - 10:10 to 10:53 (2,417 s for its longest check, lvs)

Sign-off (``build/signoff/masthead_pac``)
-----------------------------------------

Passed: lock, design, size, structure, placement, bench, equiv, grid, crossings, parasitics, corners, coverage, macros, routing, exceptions, constrained, sdc, power (109.15 mW), mutants, ir, drc, gatesim, rtl, lvs, goals. Not applicable: frozen, rebuilt, levels, faults.

Open, with the tool's lines shortened:

- antenna: 55 nets, worst net16686 on Metal4 at ``pt_out[133]_reg/SCD``, ratio 400.38 (at most 200).
- slack: ``setup/func/slow``: -1.8295 ns, ``g_lane[0].u_lane.receive_settings_reg/Q`` to ``g_lane[0].u_lane.u_rotator.q_cosine_inverted[4]_reg/D``, 896 of 30,195 endpoints (route-5: -5.61 ns, 1,404); ``recovery/func/slow``: -0.478 ns, 166 endpoints; ``output_setup/func/slow``: -0.072 ns, ``tx_out_i[42]``; ``hold/func``: -0.112 slow (5 endpoints), -0.113 typical (13), -0.116 ns fast (54, ``tx_in_i[67]`` to ``g_lane[6].u_lane.tx_word[7]_reg/D``); ``setup/shift/slow``: -0.682 ns, ``scan_en`` to ``u_engine.g_capture[7].u_capture.sram_address[7]_reg/SCE``, 37 endpoints; ``hold/shift``: -0.598 slow, -0.48 typical, -0.419 ns fast, ``solution_cfg[169]_reg/Q`` to ``u_ahb.element_cfg[169]_reg/D``, 324, 413 and 631 endpoints.
- clocks: ``port_skew/func/slow/hclk`` 0.626 ns (at most 0.5), 3 of 648 port registers over, ``u_ahb.element_cfg[136]_reg/CLK`` at 3.097 against a mean of 2.471; ``port_skew/shift/scan_clk`` 1.92 ns slow and 1.25 ns typical (at most 1.2), 2 of 14,706 over, ``u_clocks.u_div2_buf.clk_in_reg/CLK`` at 1.063 against a mean of 2.982.
- electrical: slew 249 pins at the slow corner (``wire7334/A`` 5.03 ns, at most 2.507), 2 typical; capacitance 245 slow (``wire16616/X`` 569 fF against 300, ``fanout6686/X`` 832 fF against 600), 114 typical, 34 fast, each the same in both modes; ``port_buffers``: 572 ports meet logic with no buffer between.

Own checks (the same ``make signoff``)
--------------------------------------

- ``scripts/check_floorplan.tcl`` on the final database: FAIL, lane band 2 at 71.0% and band 3 at 66.5% (60% allowed), core 60.4%; every other item passes.
- ``scripts/clock_report.sh`` with sign-off's extracted parasitics. Slow corner: FAIL (23 failures): insertion clk_smp 3.341 ns (2.7), clk_smp2 3.712 and clk_smp4 3.768 ns (3.0), capture memory clock pins 2.879 to 3.549 ns; skew clk_smp 2.624 (sinks from 0.717 ns, the divider flops), clk_smp2 1.243, clk_smp4 1.128, hclk 0.995 ns (0.6); crossing skew 0.841 to 0.985 ns (0.4); worst slack by clock pair: setup clk_smp to clk_smp2 -0.891, clk_smp4 to clk_smp -0.701, clk_smp2 to clk_smp -0.601, clk_smp to clk_smp4 -0.344 ns, recovery within clk_smp -0.478 ns, hold clk_smp to clk_smp2 -0.112 ns. Fast corner: FAIL (9 failures): skew clk_smp 1.263, clk_smp2 0.694, clk_smp4 0.672 ns, hclk 0.575 ns; crossing skew 0.421 to 0.543 ns; hold clk_smp to clk_smp2 -0.094 ns and clk_smp to clk_smp4 -0.044 ns, both at scan inputs (SCD). The SDC sets no clock-path transition limit, so clock slew is not measured.
- ``scripts/scan_shift_sim.py`` on the final netlist: SCAN SHIFT PASS, all eight chains (14,706 scan registers), 355 s.
- ``scripts/reset_xsim.py`` on the synthesized netlist: RESET XSIM PASS, 8 seeds, 114 s.

``make`` ended with exit status 2 after 4 h 52 min 24 s wall clock (``/usr/bin/time -v``), since sign-off and two own checks failed.
