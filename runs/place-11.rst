place-11: series chains only
============================

RTL of commit 5c924c7 (frozen), 47% floorplan, flow of the commit that adds this record. Eight threads. The same netlist and floorplan as place-10; only the rule that picks rebuffer cells to take out changed.

.. image:: place-11.png
   :width: 600

Why the rule changed. place-10's rule took out every rebuffer cell that another rebuffer cell drives. That also takes fan-out trees of rebuffer cells apart: in the clock-tree stage on place-10 (a run stopped in its third round and not kept), the second round ended at -0.364 ns, 99 cells were taken out, and the third round, which inserts no buffers, started from -1.580 ns. The rule in ``flow/repair.tcl`` now takes out a rebuffer cell only where it is the single load of another rebuffer cell within 50 um, which is what the 35-cell chains of place-9 were (each net two pins, cells 15 to 30 um apart); on place-9's database it picks 63 of 191 rebuffer cells.

From the log: the first round ended at -0.515 ns; 38 cells in series chains were taken out; the second round reached 0.000 ns; 33 more were taken out; the third round found no setup violation; no chain was left. Legalization then gave back 0.138 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - place-10
     - place-11
   * - clk_smp WNS (ns)
     - -0.186
     - -0.138
   * - hclk WNS (ns)
     - +0.102
     - +0.102
   * - TNS (ns)
     - -14.9
     - -0.77
   * - hold at the fast corner (ns)
     - +0.23
     - +0.23
   * - utilization with macros
     - 55%
     - 55%

Worst paths after legalization: ``g_lane[3].u_lane.cfg[5]_reg`` to ``g_lane[3].u_lane.u_fifo.read_select[0]_reg`` -0.14 ns, then the lane 0 FIFO's write pointer to its read selects at -0.07 to -0.08 ns.

Excerpt of ``reports/place_timing.txt``::

   clk_smp wns -0.138
   clk_smp2 wns 0.404
   clk_smp4 wns 0.000
   hclk wns 0.102
   lo_clk wns 10.359
   tns -0.773
