eco-5: the ECO's setup session at the slow corner alone
=======================================================

The ECO's setup session (``ECO_PASS=setup`` in flow/eco.tcl) loaded both corners. In route-14 it read -0.62 ns on the extracted wires before its repairs and -0.49 ns after, while sign-off, one corner at a time, read -0.417 ns after the ECO's full reroute. With several corners in one session a divided clock's latency mixes them, so the session repaired paths that sign-off does not see.

eco-5 ran the session with the slow corner alone on a copy of route-14's ``route.odb`` (worktree of 2dfccca with the changed flow/eco.tcl, eight threads, 2 minutes):

.. list-table::
   :header-rows: 1

   * - figure
     - both corners (route-14's ECO)
     - slow corner alone (eco-5)
   * - worst setup slack before repair
     - -0.62 ns, TNS -3.27 ns
     - -0.16 ns, TNS -1.84 ns
   * - after slew, capacitance and setup repair
     - -0.49 ns, TNS -1.96 ns
     - -0.10 ns, TNS -0.73 ns

The session still writes both corners' scaled SPEF files, which the hold sessions read. 215b4e4 puts it in the flow. The hold sessions and the route of every net were not run in eco-5; route-15 is the first full run with it.

The slow corner alone reads the ECO's input 0.26 ns more optimistically than sign-off read the finished block (-0.16 against -0.417 ns). The gap was not traced here: it includes the ECO's reroute of every net, the antenna rounds, and the difference between the flow's scaled OpenRCX extraction and sign-off's.
