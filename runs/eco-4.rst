eco-4: a final ECO on the ECO stage's routed wires
==================================================

In route-10 the ECO stage's hold sessions ended at +0.03 ns on the extraction of the route stage's wires, and sign-off read -0.44 ns once the stage had routed every net again. eco-4 tried a further stage after the ECO: extraction of the ECO's own route, slew, capacitance and setup repair on both corners, hold at the fast corner, then at the slow corner, then in shift, and a route of the changed nets only, keeping every other wire. It was tried on route-10's ECO database and on route-13's ECO route (before its antenna round), at four to eight threads. It is not in the flow.

.. list-table::
   :header-rows: 1

   * - trial
     - what happened
   * - route-10's ECO database
     - The extraction read setup -9.89 ns and hold -0.25 ns at the fast corner, as sign-off did. Repair inserted 137 hold buffers (248 endpoints under the 0.05 ns margin) and left +0.05, +0.12 and +0.05 ns at the fast corner, the slow corner and in shift. The route of the 644 nets of the 324 changed cells stopped: the router reported DRT-1010 (a non-orthogonal wire) on 61 kept nets that the ECO had not touched, whose wires decode as orthogonal paths, and the session ended with no message. Read back from DEF, the same nets gave the same error.
   * - route-13's ECO route
     - The extraction read setup -0.69 ns and hold +0.01 ns at the fast corner before any repair. ``repair_timing -setup`` stopped the session with signal 11, in ``GlobalRouter::addDirtyNet`` when swapping pins and in ``GlobalRouter::getPinGridPositions`` when buffering; with placement estimates loaded ahead of the extraction it stopped with EST-0104. With slew and capacitance repair alone, the hold sessions left +0.05, +0.16 and +0.05 ns, and the trial was stopped during its route of every net.

Since the router cannot keep the ECO's wires, such a stage must route every net a second time (about an hour at eight threads here). route-13 met hold at every corner without it (worst +0.005 ns at the fast corner), so the stage was dropped. The ECO stage's own route is now held to no router violation, and its antenna round to a clean route (flow/eco.tcl, flow/antenna.tcl).
