cts-7: clock cells kept beside their trunk buffers
==================================================

Why the latest clk_smp sinks in route-5 were the configuration unit's solution banks. A clock path of route-5's final database with sign-off's slow-corner parasitics (``fin5_so`` run of route-5): the gate ``u_config.g_element[1].u_solution_gate`` (``sg13g2_slgcp_1``) drove 0.226 pF with a 1.42 ns slew and took 1.16 ns, and its registers' clock arrived at 4.64 ns. Its trunk buffer ``clock_trunk_2202`` stood at (632, 888) um and the gate at (615, 684) um, already so in the tree stage's ``cts_tree.odb``: the tree starts both at the centroid of the gate's registers, and legalization put them on opposite sides of a memory row, which a vertical wire crosses only in the central channel or at the core's sides. Placement parasitics hide this (the estimate sees 204 um, not the detour), so the tree's own passes, which attach each gate where its registers meet the target latency, did not see it either. Across the layout 16 clock gates stood more than 30 um from their first load; this one was the worst (221 um), then an AHB register gate (114 um).

Change (commit 2490920): the clock cells and their trunks are legalized right after their trees are built, a trunk more than 20 um from its cell moves beside it (``join_clock_cells_to_trunks`` in ``flow/clock.tcl``), and the cells are legalized again before the H-trees are built and the gates attached. The weak gate then drives a short wire and the ``sg13g2_buf_16`` trunk the long one.

Run: ``flow/cts.tcl``, ``flow/hold.tcl`` and ``flow/groute.tcl`` of commit 2490920 on route-5's ``place.odb`` (RTL 4115693, flow ff7068a), three threads, against route-5's own stages on the same placement. 42 trunks moved (20 to 34 um for most, lane FIFO entry gates among them). Clock figures from ``scripts/clock_report.sh`` on the tree stage's database, parasitics estimated from placement, slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - route-5's tree
     - cts-7
   * - insertion, latest clk_smp / clk_smp2 / clk_smp4 (ns)
     - 2.994 / 3.314 / 3.616
     - 3.029 / 3.357 / 3.476
   * - skew clk_smp / clk_smp2 / clk_smp4 / hclk (ns)
     - 2.265 / 0.934 / 0.748 / 1.055
     - 2.294 / 0.966 / 0.960 / 0.410
   * - crossing skew, worst of the four directions (ns)
     - 0.768
     - 0.770
   * - hold endpoints failing before hold repair (fast corner), worst
     - 1,487, -0.595 ns (``u_config.g_element[1].solution_bank[29]``)
     - 1,298, -0.509 ns
   * - hold repair's area
     - +1.2%
     - +1.0% (1,350 buffers)
   * - global route: overflow, setup WNS and TNS on global-route parasitics (both corners)
     - 0, -3.89 ns, -521 ns
     - 0, -2.81 ns, -341 ns

The clk_smp skew still counts the two divider flops on the root at 0.73 ns. clk_smp4's skew rose because its earliest sink came 0.35 ns earlier; that was not traced in this run. The routed effect on the solution banks was not measured here: the stages after global routing were left to the next clean-checkout run.
