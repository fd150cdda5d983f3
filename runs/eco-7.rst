eco-7: the hold miss that the ECO's hold sessions leave, and three ways to repair it
====================================================================================

route-15 signed off one hold miss at the fast corner, ``u_engine.u_sequencer.run_settings[113]`` (clk_smp) into ``u_engine.solve_settings[113]`` (clk_smp4), at -0.051 ns in func and -0.015 ns in shift, where the ECO's hold session had reported its worst hold slack at +0.031 ns. The start register's Q drives the end register's D directly; the capture clock arrives 0.305 ns after the launch clock (1.418 against 1.113 ns at the fast corner).

What the hold session saw
-------------------------

The hold session of flow/eco.tcl was repeated on route-15's ``eco_setup.odb`` (fast corner alone, flow constraints, placement estimates under ``eco_before_fast.spef``, four threads), with the path read before and after ``repair_timing -hold -hold_margin 0.03``:

.. list-table::
   :header-rows: 1

   * - reading
     - Q net load
     - slack
   * - before the repair
     - 0.045 pF
     - -0.033 ns
   * - after the repair, in the same session
     - 0.089 pF
     - +0.046 ns
   * - route-15's ``eco_hold.odb`` loaded again, the same parasitics
     - 0.045 pF
     - -0.033 ns
   * - the flow's extraction of eco-6's reroute
     - 0.045 pF
     - -0.042 ns
   * - sign-off (route-15)
     -
     - -0.051 ns

No buffer or resize is on the path. The repair changed the start register's output net (a hold buffer took its other load), and from then on the session timed that net on its placement estimate, 0.089 pF, where the extraction of its routed wire gives 0.045 pF. The slower Q edge made the path read as repaired.

A second hold session on the reloaded database (flow/eco.tcl with a second round, on route-15's ``eco_hold_shift.odb``, three threads) found the path at -0.033 ns, the only endpoint under the margin, and ended at +0.031 ns with no cell inserted or resized: once the repair began it read the same net from its placement estimate again. A second round was therefore not kept.

A hold repair on the routed database
------------------------------------

A stage after the antenna rounds (flow/fix.tcl in a worktree of b18a23a, on route-15's ``eco.odb``, four threads) extracted the routed database, repaired hold at the fast corner on that extraction, legalized only the new cells and routed again the nets whose cells were new or changed, keeping the other wires.

* Before the repair its extraction read the path at -0.051 ns, as sign-off did, with 24 endpoints under the 0.03 ns margin. ``repair_timing -hold`` inserted 25 buffers (worst +0.030 ns in the session), legalized with at most 18 um of movement.
* With a whole global route ahead of the incremental one, and again with the incremental one alone, ``detailed_route`` stopped with DRT-1010 (non-orthogonal wire) on 58 nets that the repair had not changed, after 12 to 16 minutes of pin access. The segments named in the messages lie at y = 144, 403, 710, 967 and 1,421 um, the memories' pin edges (``sram_write_data`` and ``sram_address`` nets among them), and at x = 2,327 um, the east edge (``rx_out_q[6]`` and other ports).
* With the wires of every net on a memory pin or port removed as well, the router's first iteration ended with 1,161,458 violations, and the test was stopped.
* ``repair_timing`` at the start of the session also stopped with EST-0104 until the fillers were removed and the global route made before the estimate.

The stage was not added to the flow. The antenna rounds' own router runs on a reloaded database did not stop with DRT-1010 (the fourth round below), so the stop comes from this stage's incremental global route or its removed wires, which has not been found.

A larger margin in the hold session
-----------------------------------

The hold session of flow/eco.tcl was run on route-16's ``eco_setup.odb`` (three threads) with a hold margin of 0.10 ns in place of 0.03 ns, to cover what the session's estimates add. It found 1,519 endpoints under the margin (725 at 0.03 ns) and grew the cell area by 1.0% (0.4% at 0.03 ns). Loaded again, the result reads hold at the fast corner at +0.02 ns or better, with an ``sg13g2_dlygate4sd3_1`` in front of ``solve_settings[113]`` and that path at +0.223 ns.

The session times the fast corner alone, so its repair does not see setup at the slow corner. On the same reading at the slow corner (placement estimates under ``eco_before_slow.spef``) setup went from -0.12 ns (TNS -1.35 ns) after route-16's hold session to -0.24 ns (TNS -2.45 ns): the clk_smp reset into element 1's release gate at -0.24 ns and the transmit output registers (``tx_out_q[56]`` at -0.19 ns) took delay cells. The margin was not changed.

A fourth antenna round
----------------------

On route-15's ``eco_antenna_round_3.odb`` one more round of flow/antenna.tcl at a ratio margin of 70% (four threads) ended with the router clean and the same 2 nets over the ratio. ``net13299`` runs from ``rebuffer13300`` (y = 1,047 um, north of pair row 2) through the beam-sum channel to six gates at y = 639 to 665 um, and its ratio at ``_189682_/B1`` on Metal2 read 322, 316, 320 and 320 over the rounds, with three diodes on the net 38 to 72 um south of that gate. How the router joins those diodes to the gate's Metal2 has not been read; more diode rounds do not change the ratio.
