ant-2: antenna rounds on route-13's routed database
===================================================

route-13 signed off 13 antenna nets after one round of repair at a margin of 10% (87 nets before it, 138 diodes). Twelve of the 13 were already in the list before the round, so the round's diodes had been too few for them, and the reroute had not made them. ant-2 runs further rounds with larger margins on the same database, to judge them before a routed run takes them.

Runs
----

Both sessions start from route-13's ``eco_routed.odb`` (the ECO stage's route, before its antenna round) in a build folder of their own, at four threads. The first is the ECO stage's antenna session of f77f7e9 (``ECO_PASS=antenna``, two rounds at 10% and 30%). The second loads the first's last database and runs the same procedure with one round at 50% from a driver script outside the flow. Every round was held to 20 router iterations and kept only with no router violation.

.. list-table::
   :header-rows: 1

   * - round
     - margin
     - diodes inserted
     - router violations
     - nets over the ratio after it
     - time at four threads
   * - 1
     - 10%
     - 138
     - 0
     - 13 (the same nets as route-13)
     - 31 min
   * - 2
     - 30%
     - 17
     - 0
     - 3
     - 34 min
   * - 3 (driver script)
     - 50%
     - 3
     - 0
     - 1
     - 30 min

The last net is ``net8485`` at ``_162386_/A2``, with a Metal2 ratio of 305.26 against 200 after every round. Its ratio did not move, and no diode counts at that pin, so a larger margin alone is not expected to mend it. The two nets that the third round cleared, ``cap_data[15]`` and ``solution_cfg[190]``, had Metal2 ratios of 288.82 and 246.57.

Change
------

``flow/antenna.tcl`` now runs up to three rounds, at 10%, 30% and 50%, each on the last kept database, and stops at the first round that leaves router violations or when no net is left. f77f7e9 had the first two, and route-14 ran with those.

Not run: a routed run with the third round in the flow, sign-off on these databases, and the timing of the diodes' load. The databases are route-13's, so the nets left in a new route will differ.
