place-10: the frozen RTL at the 47% floorplan, with rebuffer chains taken out
==============================================================================

RTL of commit 5c924c7 (frozen), flow of the commit that adds this record: floorplan sized for 47%, beam-sum registers in every other row, and setup repair in three rounds (``repair_setup`` in ``flow/setup.tcl``). Eight threads.

.. image:: place-10.png
   :width: 600

Synthesis gave 66,275 cells (14,968 flops, the same netlist as place-9). Placement filled 55% of the core with the macros (2.16 mm\ :sup:`2` of 3.9); the trial global route, which is not kept, ended without overflow (usage Metal2 55.6%, Metal3 57.4%, Metal4 27.5%, Metal5 39.7%) in 8 minutes.

Why the repair changed. In place-9 both failing paths ended in a chain of 35 ``sg13g2_buf_2`` rebuffer cells in series (about 3.5 ns of each path), strung by ``repair_timing`` on a side net after the flow had already removed the first round's chains: the second round strung them again. The repair now runs three rounds, removes the chains after each of the first two, and lets the third only size cells and swap pins (``-skip_buffering``), so that it cannot string new ones. The log of this run: the first round ended at -0.515 ns with 65 chained rebuffer cells; the second at -0.019 ns with 47; the third at 0.000 ns with 5, all removed.

Why the beam-sum registers moved apart. In route-2 the 192 stage-1 registers stood in every row of a 9-column block at the south end of the channel; the tree and hold repair then put 192 hold delay cells (one on each ``pt_in``, since these registers are clocked after the tree's mean and ``pt_in`` has a minimum input delay of 0 against that mean), 59 fan-out buffers and 32 clock leaves between them (87,500 um\ :sup:`2` of cells in a 26,000 um\ :sup:`2` window, fill included), and global routing overflowed there (GRT-0116, 55 of 57 gcells). The registers now stand in every other row, so each has a free row beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - place-9 (49%)
     - place-10 (47%)
   * - clk_smp WNS (ns)
     - -0.353
     - -0.186
   * - hclk WNS (ns)
     - -0.040
     - +0.102
   * - clk_smp2, clk_smp4 WNS (ns)
     - +0.221, 0.000
     - +0.404, 0.000
   * - TNS (ns)
     - -1.7
     - -14.9
   * - utilization with macros
     - 57%
     - 55%
   * - trial global route overflow
     - 0
     - 0

The worst paths now start at ``release_frame_reg`` and end in the lane configuration banks (``g_lane[0].u_lane.cfg[19]_reg`` -0.19 ns, then ``g_lane[3].u_lane.cfg[17]`` and others at -0.17 to -0.18 ns): eleven stages of ``buf_16`` fan-out trees and bank-select gates, with no chain. TNS grew because many of these endpoints sit just under zero, where place-9 had fewer but deeper misses; the worst path is within 5% of the period (-0.27 ns).

Excerpt of ``reports/place_timing.txt``::

   clk_smp wns -0.186
   clk_smp2 wns 0.404
   clk_smp4 wns 0.000
   hclk wns 0.102
   lo_clk wns 10.359
   tns -14.913
