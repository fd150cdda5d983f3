place-26: lanes' FIFO direction copies moved to their loads
===========================================================

route-14 signed off lane 4's path from its FIFO direction copy (``g_lane[4].u_lane.direction_fifo``, rtl-5) into the FIFO's ``sample_copy_inverted`` registers at -0.271 ns. On route-14's final database and sign-off's slow-corner SPEF the path is: the copy's Q with 7 loads and 0.189 pF (0.758 ns), an inverter (0.499 ns), a nand2 driving 0.115 pF (0.614 ns), the read-select fan-out through five buffer levels (about 1.2 ns), and an a21oi_1 driving 0.087 pF into the register (0.916 ns, slew 1.13 ns). The copy's own input path met with 1.281 ns.

In place-25's placement (rtl-6) four of the eight copies stood 210 to 486 um from the centroid of their loads, by their input logic. place-26 moved each copy to the centroid of its loads right after global placement, before scan stitching and repair (flow/place.tcl in a worktree of 2dfccca, ``make groute`` at four threads, stopped after placement).

.. list-table::
   :header-rows: 1

   * - figure
     - place-25 (route-15 places the same)
     - place-26
   * - moves
     - none
     - 238 to 1,262 um (global placement's positions)
   * - clk_smp WNS at placement
     - -0.098 ns
     - -0.413 ns (``g_lane[1].u_lane.release_frame`` into ``fifo_out[6]``)
   * - TNS at placement
     - -1.56 ns
     - -2.70 ns
   * - clk_smp2, hclk
     - +0.580, +1.063 ns
     - +0.597, +1.063 ns

At global placement the copies' loads are the FIFO's read-select logic, which the later repairs buffer and the legalizer spreads, so the centroid is not where the FIFO's registers end up, and pulling the copy there dragged lane 1's read-select logic away from its output registers. The change was not kept. The path's cost lies in the read-select fan-out and the weak gates at its end, not in the copy's place; the next step is in the RTL (the read position decoded once per FIFO bank from its own direction copy), which has not been tried.
