eco-6: timing after the ECO's electrical repair
===============================================

route-15 (clean checkout, flow/eco.tcl of 215b4e4) signed off func setup at -1.473 ns on 147 endpoints at the slow corner, from ``g_lane[0].u_lane.probe_override`` into ``tx_out_q[56]`` and its neighbours, where its ECO setup session had ended at -0.12 ns on the flow's extraction. The ECO's own reports and a read of its databases give the cause:

* The setup session's ``repair_design`` (11 fan-out and 61 capacitance violations, 56 buffers in 71 nets) split the 0.766 pF net of ``fanout11111`` under three ``sg13g2_buf_2`` (``fanout13522`` to ``fanout13524``). The session's timing comes from the extraction of the routed wires, which holds no parasitics for the new nets, so it read them as ideal wires (0.012 pF on ``fanout13524``) and the path at +0.449 ns.
* On the same ``eco_setup.odb`` the placement estimate reads ``fanout13524`` driving 0.521 pF with a 1.64 ns slew, and the path at -1.910 ns. The route session's electrical repair, on placement estimates, found the slew within its 20% margin, and no setup repair followed it: its report read -1.33 ns.
* Sign-off's extraction of the rerouted net gives 0.200 pF and 0.523 ns on ``fanout13524`` and -1.473 ns on the path.

Placement estimates under the extraction in the setup session, which would give the new nets their wires, are not usable on the routed database: with ``estimate_parasitics -placement`` after the extraction, ``repair_design`` stopped with EST-0104, and with the estimate loaded ahead of a SPEF read (extraction in a session of its own), ``repair_timing -setup`` stopped with signal 11 in ``RepairSetup::repairSetup_Legacy``, as eco-4 had seen.

7046051 resizes cells for setup in the route session instead, on its placement estimate, after its electrical repair and before the reroute: ``repair_timing -setup`` with buffering, buffer removal, gate cloning, pin swaps and the last-gasp pass off, so that no net changes. The session also holds the slow corner alone, as the setup session has since 215b4e4. On route-15's ``eco_hold_shift.odb`` (worktree of 251d703 with that flow/eco.tcl, four threads, stopped before the wires are removed):

.. list-table::
   :header-rows: 1

   * - figure (placement estimate, slow corner)
     - route-15's route session
     - eco-6
   * - setup after the electrical repair
     - -1.33 ns
     - -1.33 ns
   * - setup after resizing
     - not run
     - -0.20 ns, 9 cells resized up, no buffer added
   * - ``probe_override`` into ``tx_out_q[56]``
     - -1.91 ns before the route session (``eco_setup.odb``)
     - +0.033 ns, with ``fanout13524`` at ``sg13g2_buf_8``, ``fanout13523`` at ``sg13g2_buf_16`` and ``fanout13522`` at ``sg13g2_buf_8``

The whole route session of bcecb42 (the same flow/eco.tcl) then ran on route-15's ``eco_hold_shift.odb`` in a worktree at six threads: resizing as above and the reroute of 81,380 nets, 68 minutes in all, 0 router violations. The flow's extraction of that route (OpenRCX, scaled to the slow corner, the slow corner alone) reads setup -0.15 ns, TNS -1.71 ns, and the ``probe_override`` path into ``tx_out_q[56]`` at -0.087 ns. That is the flow's own extraction ahead of the antenna rounds, not sign-off's; route-15's sign-off read that path at -1.473 ns.

Not run: the antenna rounds, finish and sign-off after the change, and hold after the resizing, which comes after the hold sessions and can shorten a hold path at the fast corner.
