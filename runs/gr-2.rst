gr-2: repair on global-route parasitics
=======================================

Why the ECO stage could not repair route-5's worst setup paths: their nets ran round the memory rows (gr-1, cts-7), so a weak driver that placement estimates found good enough drove several times its estimated wire, and after detailed routing ``repair_timing`` could only resize (RSZ-0075, eco-2). Global-route parasitics see those detours before the wires are drawn.

Run: an experimental stage script (not committed) on route-7's ``hold.odb`` (commit 3203064's flow), four threads beside route-7's ECO stage: the stage's global route, ``estimate_parasitics -global_routing``, ``repair_design``, then ``global_route -start_incremental``, ``detailed_placement`` and ``global_route -end_incremental``, then ``repair_timing -setup -skip_last_gasp -skip_gate_cloning -repair_tns 20`` and the same incremental legalization. Figures on global-route parasitics, both corners loaded:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ns)
     - TNS (ns)
     - time from start
   * - global route (as route-7's stage)
     - -2.81
     - -341
     - 5 min
   * - ``repair_design`` (243 slew and 131 capacitance misses; 346 buffers, 149 resized)
     - -2.75
     - -233
     - 10.4 min
   * - ``repair_timing -setup`` (618 failing endpoints; 70 buffers, 162 resized, 56 pin swaps)
     - -0.51
     - -61
     - 14.8 min

The worst paths left are ordinary logic paths (``u_engine.round_tone_step[1]`` to ``u_engine.u_probe.tone_phase[15]``, a rotator sum in lane 6, ``probe_load`` to a lane's probe register), no longer long wires. Hold on the same parasitics stayed at -1.48 ns with both corners loaded; hold is repaired at the fast corner alone in the hold stage and again in the ECO stage. Design area 2,318,220 um2 (59%), against 2,308,431 before.

Decision: the groute stage repairs this way (commit after route-7 started; route-7 itself ran without it). Its effect after detailed routing and the ECO stage is for the next clean-checkout run to show.
