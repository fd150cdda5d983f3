route-22: route-21's layout with useful skew in the size stage
===============================================================

``make signoff SIGNOFF_ARGS=--record`` at eight threads on f5ff497's RTL (rtl-8 and rtl-9) with 97928fc's flow, in a clone of 97928fc (relF) whose build folder began as a copy of route-21's (relE). The stamps of every stage to ``eco.odb`` matched, so make ran from the size stage on: size, size2, finish, views, ``signoff run --record`` and the own checks, started at 00:55 (UTC, 2026-12-30). 97928fc changes only ``flow/size.tcl`` and the level names of ``scripts/clock_report.tcl`` against 56b6daa, so ``eco.odb`` is route-21's, made from an empty build folder (runs/route-21.rst). The record's figures are in ``runs/signoff.csv``.

Verdict: **SIGNOFF FAIL**, 27 checks passed; failed: slack and clocks. Setup is met at every corner in both modes, and slack fails only because main's pending file still held route-21's slack row ("nothing fails under the pending row masthead_pac:slack: remove the row"); the row is now removed. clocks fails on clock slew at the typical corner: 171.5 ps against 150 on 4 clock pins of lane 0's configuration registers, which hang on one of the new useful-skew buffers. Port skew, hold, removal, electrical, antenna, routing, parasitics, DRC, LVS, equivalence, crossings, gatesim, power and IR pass.

The skew step
-------------

The size stage's resize session (``flow/size.tcl``) now delays the clock of registers whose data input misses setup on the extraction, one clock leaf at a time, by a chain of ``sg13g2_buf_1`` at their clock pins (``clock_skew_size_N``), bounded by the slack of the paths that leave them, by the latest register of their clock and by the fast-corner hold of their inputs; inputs that would fall under the hold margin and have setup room get a delay cell. runs/skew-1.rst has the probe that sized it.

Passes of the size stage in this clone, each from ``eco.odb``:

.. list-table::
   :header-rows: 1

   * - pass
     - result
   * - five starts between 21:46 and 21:59 on 2026-12-29
     - none reached the route. The first matched pins by a glob pattern, which the registers' brackets defeat, so no input's hold was read, and was stopped; one stopped with ``invalid command name "NULL"``, since it looked the new net up by the name given, where ``insert_buffer`` appends a number; three were stopped by hand to change the step (the bound at the clock's latest register, the net and cell found at the load pin). Each fault was mended before the next start
   * - first whole pass, with the step as it stood before 97928fc: hold taken as half the slow figure, one path group's setup (21:59 to 23:30)
     - 24 skew buffers on 15 leaves; setup -0.254 ns before and -0.000 ns after on the extraction, but hold -0.007 ns at lane 0's ``cfg[32]`` SCD and three more SCD inputs in both modes (0.104 ns before, 0.141 ns read at the slow corner), so the stage kept nothing. Its size2 pass was stopped
   * - size, 97928fc (00:55 to 01:14)
     - 27 skew buffers on 16 leaves (3 left); 31 SCD inputs of the delayed registers listed for a delay cell, 79 delay cells of 81 endpoints under the margin, 117 cells resized, both capacitance misses and both antenna nets removed, router clean in one round. Setup -0.254 to -0.001 ns, hold +0.016 to +0.028 ns (flow) and +0.010 to +0.028 ns (test mode) on the extraction; kept
   * - size2, 97928fc (01:14 to 01:30)
     - one endpoint under zero, ``u_engine.g_capture[3].u_capture.capture_later_reg`` at -0.0007 ns, left by the skew step (0.051 ns sought, less than the 0.1 ns it seeks at least); 3 delay cells, 4 cells resized; setup 0.000 ns, hold +0.030 ns (flow) and +0.028 ns (test mode); kept

Faults of the step that this run shows
--------------------------------------

- A further cell is added where 0.05 ns of room is left, but no cell adds less than about 0.1 ns, even at ``sg13g2_buf_4``. Five leaves passed what was allowed: ``clock_leaf_3176`` by 0.079 ns (outputs), and ``clock_leaf_1235``, ``1230``, ``1231`` and ``1232`` by 0.030 to 0.060 ns (the hold of D inputs, at a ratio of 1). Hold at those D inputs was met on the extraction after the route (worst +0.028 ns anywhere).
- A miss under 0.1 ns is left, where the outputs have room for a whole cell: size2 left ``capture_later_reg`` at -0.0007 ns with 3.86 ns of room.
- The setup slack that decides where a hold delay cell may go was the first path group's: ``u_ahb.element_cfg[241]`` D read 8.83 ns in route-21 and reads 0.58 ns with ``-sort_by_slack``; 97928fc mends it.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - route-21
     - route-22
   * - setup, every corner, both modes
     - func -0.258 ns at the slow corner, 27 endpoints
     - met: the worst endpoint is the scan lockup latch ``scan_lockup_0/D`` at 0 ns (the latch's borrow), as in every corner and mode; output setup +1.313 ns at the slow corner
   * - hold and removal
     - hold +0.030 ns, removal +0.092 ns
     - met at every corner in both modes: hold +0.028 ns (``runs/signoff.csv``), removal +0.646 ns in func at the slow corner
   * - port skew
     - clk_smp 0.287 ns at the slow corner
     - met: clk_smp 0.286 ns, hclk 0.350, clk_smp4 0.344 (0.651 allowed) and scan_clk 1.021 ns (1.2) at the slow corner
   * - clock slew (clocks)
     - met
     - 171.5 ps against 150 at the typical corner on 4 pins, worst ``g_lane[0].u_lane.cfg[22]_reg/CLK``, func and shift
   * - electrical, antennas
     - none over
     - none over: worst capacitance ``solution_cfg[192]_reg/Q`` 294.8 fF of 300
   * - routing, parasitics, DRC, LVS
     - clean
     - clean
   * - IR drop, power
     - 0.27%, 91.77 mW
     - 0.27% on VDD (3.19 mV) and 0.17% on VSS, 91.89 mW
   * - mutants, coverage, bench
     - 26 of 30, 16 of 20; 99.62%, 99.32%
     - the same: 26 of 30 and 16 of 20, 99.62% of lines and 99.32% of branches; 16 of 16 bench items, the runs 47 s together

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - route-22
   * - floorplan and utilization, final database
     - PASS: 68.3%, 68.5%, 67.8% and 66.1%; core 65.8%, 81,731 cells placed
   * - clock report
     - FAIL: insertion clk_smp 3.297 ns (2.7), clk_smp2 3.371 and clk_smp4 3.477 ns (3.0) at the slow corner; skew clk_smp 0.615 ns, clk_smp2 0.810, clk_smp4 1.095 and hclk 0.920 ns (0.6); crossing skew 0.551 to 0.567 ns (0.4); clock-path slew over 0.25 ns on 29 pins in func (10 of clk_smp, up to 0.281 ns at ``cfg[22]``) and 34 in shift. clk_smp's latest sinks are now lane 0's ``cfg[22]``, ``cfg[32]`` and ``cfg[35]`` at 3.297 ns, behind a useful-skew buffer: route-21 read 3.256 ns and a skew of 0.567 ns, which met
   * - scan shift, reset simulation
     - SCAN SHIFT PASS (all eight chains on the final netlist); RESET XSIM PASS, 8 seeds each, on the synthesized and the final netlist

What is left, and why
---------------------

The useful-skew step met setup, but it reads the slow corner's arrival and no slew on new nets that have no wire yet, so the sign-off extraction put lane 0's delayed registers 0.04 ns past clk_smp's latest register, which the step was to keep them under, and one ``sg13g2_buf_1`` with four clock pins at 171.5 ps of slew at the typical corner. The next change is for the step to read its new nets with a wire estimate and the slew at every corner, and to take ``sg13g2_buf_2`` where ``sg13g2_buf_1`` is too slow an edge; with the two faults listed above, it needs another size pass and sign-off, which this session had no time left to run.
