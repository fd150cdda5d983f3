cts-6: the tree and hold repair on place-11
============================================

Database of place-11 (frozen RTL 5c924c7, 47% floorplan), flow of commit 5e00a51. Eight threads. The stages ran on to global routing in route-3.

The scripted tree as in cts-4 and cts-5 (one H-tree over the core per root, 400 um boxes, gates and clock inverters attached where their registers meet the domain's ungated ones). Setup repair after the tree in three rounds (``flow/repair.tcl``): the first ended at -0.231 ns, 40 cells in series chains were taken out, the second reached -0.005 ns, the third 0.000 ns; after legalization the stage's worst setup slack was 0.00 ns. Hold repair at the fast corner alone: -0.48 ns before, +0.03 ns after, 1,452 hold buffers, 1,310 endpoints repaired. Utilization with the macros: 55% placed, 58% after the tree, 59% after hold repair.

A trial of boxes of 800 um for the divided clocks' H-trees (two levels fewer) was stopped after the tree was built: it moved the divided clocks' mean arrival from 3.130 to 3.120 ns only, so it was dropped.

Clock figures from ``scripts/clock_report.sh`` on the hold stage's database, parasitics estimated from placement (not a routed figure):

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - target
     - cts-6
   * - clk_smp insertion, earliest and latest (ns)
     - at most 2.7
     - 0.744 (divider flops) and 3.146 (a lane FIFO entry behind its gate)
   * - clk_smp2, clk_smp4 latest insertion (ns)
     - at most 3.0
     - 3.296, 3.419
   * - skew clk_smp, clk_smp2, clk_smp4, hclk (ns)
     - at most 0.6
     - 2.402, 0.770, 1.005, 0.426
   * - crossing skew clk_smp > clk_smp2, clk_smp2 > clk_smp, clk_smp > clk_smp4, clk_smp4 > clk_smp (ns)
     - at most 0.4
     - 0.681, 0.462, 0.819, 0.809
   * - capture memories' clock pins (ns)
     - at most 3.0
     - 2.744 to 2.835

At the fast corner the latest clk_smp sink is 1.666 ns and the skews are 1.234, 0.481, 0.604 and 0.291 ns; crossing skew reaches 0.466 ns (``solution_load_reg`` to ``g_lane[4].u_lane.cfg[10]_reg``).

Where the latency goes, from a clock path of the tree stage (slow corner, placement parasitics): the clk_smp port to the multiplexer at the core centre 0.74 ns (two buf_16 over 1,186 um, then the multiplexer); clk_smp then takes a buf_4 (0.20 ns) and six H-tree buf_16 stages (1.44 ns) to its leaves; a divided clock takes the divider flop, its buffer and its multiplexer (0.77 ns, so it starts 0.57 ns after clk_smp's tree root) and six H-tree stages (1.21 ns). The clk_smp sinks behind clock gates come last.
