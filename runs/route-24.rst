route-24: clock repeaters and weak-driver buffers on the routed database
=======================================================================

``make signoff SIGNOFF_ARGS=--record`` at eight threads in main's working tree, on f5ff497's RTL (rtl-8 and rtl-9) with a3a6745's flow, from route-23's ``eco.odb`` (the stages up to it are unchanged): the size stages, finish, views, ``signoff run`` and the project's own checks, started at 23:42 (UTC, 2026-12-30). The record's figures are in ``runs/signoff.csv``.

Verdict: **SIGNOFF OPEN** (not signed off): 28 checks passed; slack is open on its pending row, setup -0.006 ns at the slow corner in func on 1 endpoint, ``solution_pending_reg`` to ``g_lane[0].u_lane.cfg[20]_reg``. Hold +0.006 ns, power 94.20 mW, cell area 1.687 mm2. Electrical, antenna, routing, parasitics, DRC, LVS, IR, equivalence, crossings, clocks, gatesim, mutants, coverage and bench pass; VIEWS PASS (10 views, 52 clock-pair lines).

Causes found in route-23
------------------------

- Setup -0.032 ns: the launching register (``u_clocks.u_smp_reset.stage2_reg``) sat below clk_smp's H-tree node ``clock_tree_2781``, which the tree stage's repeater ``clock_slew_3833`` made 0.234 ns later than its sibling ``clock_tree_2780`` (slow corner, sign-off's extraction), and the capturing clock gate below the sibling; the data path ended in an ``sg13g2_nand4_1`` driving 56.5 fF, 1.04 ns of slew and 1.00 ns of delay. The third failing endpoint had an ``sg13g2_nor2b_2`` driving 167 fF (1.08 ns). The library has no larger size of either, and the size stage only resized.
- The three typical-corner slew pins: the detailed router took ``clock_tree_3590_net`` (778 um) through 34 vias, 22 of them Metal4-Metal5 jogs, at 20 ohm a cut; its extraction gave 1,026 ohm and 0.171 pF, where the global-route estimate that the tree stage judges on reads the wire at about 0.44 ohm/um. A typical-corner session on the flow's extraction read ``clock_tree_3594/A`` at 0.1754 ns, sign-off 0.175 ns.
- Balance: the tree stage's repeaters stand in front of some H-tree nodes and not their peers; at one depth the nodes of one root were up to 0.33 ns apart (hclk ``clock_tree_3731`` against ``clock_tree_3732``).

The change (a3a6745)
--------------------

The size stage plans ``sg13g2_buf_16`` repeaters on the extraction (``flow/clock_eco.tcl``): for H-tree node inputs over 0.18 ns slow, tree buffers over 0.148 ns typical or fast, and H-tree nodes 0.12 ns or more before the latest node of their root and depth, where the root's latest register is not passed. The hold sessions place the plan with wire capacitance on the new nets before listing endpoints for delay cells. Cells with no larger size and over 0.5 ns of output slew on paths within 0.05 ns of setup get an ``sg13g2_buf_8``. A useful-skew miss under one cell's delay takes one cell where 0.15 ns is allowed.

Trials on route-23's ``eco.odb`` before this run: (1) slow-limit repeaters in front of leaf buffers too; one, in front of ``clock_leaf_2968`` (0.146 ns typical), delayed its registers alone and hold fell to -0.007 ns, so the stage kept nothing; (2) as committed but without the one-cell useful skew: the first pass was kept at -0.045 ns; the second pass was stopped, since eight registers still missed by up to 0.045 ns.

Size stages
-----------

First pass: 15 repeaters in front of 12 H-tree nodes (``clock_tree_2778`` and ``clock_tree_2779`` for slew, ``clock_tree_3594`` two for slew and balance, nine others for balance; no tree buffer over the typical limit), 34 useful-skew cells, 20 weak-driver buffers, 61 hold delay cells of 64 endpoints under the margin: setup on the extraction -0.280 to -0.039 ns, antennas 2 to 0, hold +0.008 ns, kept. Second pass: 11 balance repeaters, 4 useful-skew cells, 1 weak-driver buffer: setup -0.039 to -0.007 ns, hold +0.006 ns (test mode +0.015), kept.

Clock report
------------

``scripts/clock_report.sh`` on the final database with sign-off's parasitics:

- clock-path slew: none over at any corner in either mode; worst 0.195 ns slow (``clock_tree_2777/A``), 0.146 ns typical and 0.120 ns fast (``clock_leaf_2968/A``). Slow shift, typical shift, fast func and fast shift pass whole.
- slow corner, func: insertion clk_smp 3.551 ns, clk_smp2 3.688, clk_smp4 3.673 (limits 2.7 and 3.0); skew clk_smp 0.664, clk_smp2 0.941, clk_smp4 1.146, hclk 1.009 ns (0.6); crossing skew 0.592, 0.539, 0.520 and 0.621 ns (0.4).
- typical corner, func: skew clk_smp2 0.621, clk_smp4 0.726, hclk 0.722 ns and crossing skew 0.404 ns over.

The balance repeaters only delay early nodes, and the root's latest register bounds them, so insertion does not fall: the slew repeaters in front of ``clock_tree_2778`` and ``clock_tree_2779`` put clk_smp's latest register 0.05 ns later. The late branches behind the tree stage's repeaters stay late; speeding them needs the tree stage itself to balance, which was not run here.

Own checks
----------

The final floorplan check passes; ``scripts/scan_shift_sim.py`` passes (15,257 scan registers in eight chains); ``scripts/reset_xsim.py`` passes on the synthesized and final netlists. The clock report fails as above.

Weaknesses: the hold sessions read the planned repeaters' nets with wire capacitance but no resistance; the plan's repeater delay is a fixed 0.17 ns; the stage's planning repeats a distance test in two procedures (``duplicates``).
