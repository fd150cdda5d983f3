route-26: 60472f1's tree stage, the memory rows split first
============================================================

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=7`` in a clone of main at 60472f1 (f5ff497's RTL, rtl-8 and rtl-9), from an empty build folder, started at 06:53 (UTC, 2027-01-01), beside route-25 (7f81f87) on the same 15 cores until that run was stopped at 09:51. It had not reached sign-off when this record was written (12:18): it was in the second size stage, and finish, views and ``signoff run`` were still to come. This record holds its figures up to the first size stage's result.

The change (60472f1)
--------------------

The tree stage groups registers, cells and buffers with ``split_by_location`` (``flow/clock.tcl``): leaf levels, taps, box splits, the slew repair's repeater groups and the control trees built at placement. It now first splits items that lie on both sides of a memory row at that row (``clock_bands``: the y ranges of the hard placement blockages round the memories, merged, here 105.8 to 443.4, 670.2 to 1,007.8 and 1,381.0 to 1,549.8 um, read by an odb session on the floorplan), at the row that divides them most evenly. A group that straddled a row put its buffer at a centroid on the memories, which legalization moved off, with wires round the row's end to one half of its loads. The change reaches placement, so the run started from an empty build folder.

Tree stage
----------

Slew repair on its global routes (``cts_clock_slew.txt``): round 0, 24 nets over 0.22 ns (slow) or 0.11 ns (typical estimate), 1 driver made ``sg13g2_buf_16``, 9 twins, 39 repeaters; round 1, 16 nets, 5 twins, 19 repeaters; round 2, 10 nets, 4 twins, 10 repeaters; round 3, 7 nets, 9 repeaters; round 4, none over. route-25 (7f81f87) needed 3 upsized drivers, 19 twins and 99 repeaters.

Clock report, slow corner, func
-------------------------------

``scripts/clock_report.tcl`` alone at the slow corner in func (one session, as ``scripts/clock_report.sh`` runs it), on ``cts.odb`` with parasitics estimated from placement and on the routed ``route.odb`` with the ECO stage's slow-corner extraction (``eco_before_slow.spef``), before any ECO; route-25's figures at the same points in parentheses, route-24's sign-off and route-22's sign-off for reference:

.. list-table::
   :header-rows: 1

   * - figure
     - cts.odb, placement estimate
     - route.odb, extraction
     - route-24 / route-22 sign-off
   * - insertion clk_smp / clk_smp2 / clk_smp4
     - 3.265 / 3.537 / 3.530 ns (3.512 / 3.632 / 3.454)
     - 3.329 / 3.565 / 3.618 ns (3.448 / 3.616 / 3.479)
     - 3.551 / 3.688 / 3.673; 3.297 / 3.371 / 3.477 ns
   * - skew clk_smp / clk_smp2 / clk_smp4 / hclk
     - 0.615 / 0.964 / 0.901 / 0.686 ns (0.866 / 0.949 / 0.820 / 1.090)
     - 0.609 / 0.866 / 0.982 / 0.762 ns (0.770 / 0.822 / 0.858 / 1.193)
     - 0.664 / 0.941 / 1.146 / 1.009; 0.615 / 0.810 / 1.095 / 0.920 ns
   * - crossing skew clk_smp>clk_smp2, clk_smp2>clk_smp, clk_smp>clk_smp4, clk_smp4>clk_smp
     - 0.455, 0.275, 0.575, 0.635 ns (0.451, 0.774, 0.565, 0.619)
     - 0.543, 0.367, 0.604, 0.748 ns (0.446, 0.722, 0.535, 0.650)
     - 0.520 to 0.621; 0.551 to 0.567 ns
   * - clock-path slew, slow corner
     - (not judged on placement)
     - none over 0.25 ns, worst 0.234 ns at ``clock_tree_3548/A`` (route-25: 1 pin, 0.251 ns)
     - none over in either

The split at the rows takes clk_smp and hclk back: on the routed extraction clk_smp's insertion falls 0.12 ns and its skew 0.16 ns, hclk's skew 0.43 ns, and the clk_smp2-to-clk_smp crossing 0.36 ns. clk_smp4 and the clk_smp4-to-clk_smp crossing got later (skew 0.858 to 0.982 ns, crossing 0.650 to 0.748 ns), and clk_smp2's skew rose 0.04 ns.

Where the rest of the lateness comes from
-----------------------------------------

Walking the clock path of the latest sink of each domain on ``cts.odb`` (odb session; cell, place and fanout at each stage) shows the slew repeaters in series round the memory rows. clk_smp4's latest register (``u_engine.u_solver.tx_angle_entries[103]_reg``) sits behind ``clock_tree_3615`` (1164, 650 um), ``clock_slew_3907`` (1027, 665), ``clock_slew_3830`` (877, 665), the twin ``clock_tree_3905`` (563, 654), ``clock_slew_3912`` (435, 926), ``clock_tree_3826`` (575, 1183) and ``clock_tree_3624`` (304, 1161): the H-tree branch from the centre row up to the box node at y = 1,183 um crosses pair row 2, and its repeater stands at the row's west side (x = 435 um), 140 um off the branch. hclk's latest register goes from ``clock_tree_3768`` (1179, 665) through ``clock_slew_3828`` (435, 990), ``clock_slew_3881`` (435, 832), the twin ``clock_tree_3825`` (591, 661) and ``clock_slew_3880`` (435, 937) to ``clock_tree_3773`` (580, 1176): up the row's west side to y = 990 um, down to the centre row and up the west side again. An odb count over every slew repeater (its place against the straight way from its driver to the centroid of its loads) gives 77 repeaters, 17 of them more than 100 um off that way (up to 874 um, ``clock_slew_3833`` behind ``clock_tree_3553``), and 14 driven by another slew repeater (route-25: 99, 22 and 23). The repair puts a repeater half way to its loads and moves it to the nearer east or west side of a memory that it falls on; the next round puts another half way to that one, so a branch that crosses a memory row gathers repeaters at the row's side, and its siblings that do not cross one gather none. That is the tree stage's remaining imbalance; it is not mended in this run.

Stages
------

- Placement: clk_smp WNS -0.199 ns with ideal clocks.
- Tree stage: setup 0.00 ns, hold -2.01 ns before the hold stages.
- Global route: setup -0.85 ns, TNS -43.82 ns, no overflow (route-25: -0.91 ns, -38.37 ns).
- Detailed route: no DRC violation.
- ECO stage: setup on the extraction -0.29 ns (TNS -3.14 ns) before, -0.10 ns (TNS -0.72 ns) after its setup pass (route-25: -0.36 and -0.06 ns); antenna rounds: 7 nets, then 1.
- First size stage (from 11:15, on the ECO database's extraction): setup -0.203 ns, TNS -2.107 ns before (route-24's first size stage: -0.280 ns). Its clock plan (``size_clock_plan.txt``) placed no repeater: one slew candidate, ``clock_tree_2767`` at 0.228 ns, lies within 100 um of its driver; 20 balance candidates, H-tree nodes 0.19 to 0.34 ns before the latest node of their root and depth, each have a register below them that a repeater would make later than the root's latest register (clk_smp 3.329 ns, clk_smp2 3.582 ns). So in route-26 the spread inside the branches, below the H-tree nodes, is what bounds clk_smp's and clk_smp2's balance, and the size stage's node repeaters cannot take it.
- First size stage's result (``size.txt``): setup on the extraction -0.203 to -0.040 ns (TNS -0.170 ns), but hold at the fast corner 0.020 to -0.040 ns (test mode 0.020 to -0.030 ns; 122 delay cells for 130 endpoints under the margin), and nets over the antenna ratio 1 to 2, so the stage did not keep it: ``size.odb`` is ``eco.odb``. The second size stage started from the same database with the same plan.

Worst setup paths before the ECO
--------------------------------

``report_checks -format full_clock_expanded`` at the slow corner in func on ``route.odb`` with ``eco_before_slow.spef`` (an OpenROAD session loading the views as ``scripts/clock_report.tcl`` does), the three worst clk_smp paths, -0.291, -0.181 and -0.166 ns:

- ``g_lane[4].u_lane.direction_fifo_reg`` to ``g_lane[4].u_lane.fifo_out[14]_reg`` and to ``fifo_out[11]_reg``: the clock paths part at the top H-tree node ``clock_tree_2767``. The launching register sits below ``clock_tree_2769``, ``clock_tree_2772`` and ``clock_tree_2778`` and its clock arrives at 2.814 ns (late); the capturing registers sit below ``clock_tree_2768``, its twin-fed node ``clock_tree_3910`` and ``clock_tree_2923``, at 2.602 and 2.611 ns (early), 0.21 ns before the launch. The data path has an ``sg13g2_nand2_2`` driving 0.271 pF at 1.32 ns of slew (1.03 ns of delay).
- ``g_lane[5].u_lane.cfg[35]_reg`` to ``g_lane[5].u_lane.u_rotator.q_sine_inverted[6]_reg``: the launch goes from ``clock_tree_2767`` through ``clock_tree_3843`` (a twin, fanout 1), ``clock_tree_2771`` and ``clock_tree_3049`` and arrives at 3.297 ns; the capture, below ``clock_tree_2769``, ``clock_tree_2772`` and ``clock_tree_3357``, at 2.522 ns, 0.78 ns before the launch.

Each of the three misses is a late launching branch of the same root against an early capturing one, with the same weak driver on a long wire in the first two. The ECO stage's setup pass took the worst to -0.10 ns; the size stages, which buffer such drivers and balance early H-tree nodes, had not finished when this record was written.
