eco-2: the ECO stage on route-5's detailed route
================================================

A test of ``flow/eco.tcl`` of commit c0054e0 on route-5's detailed route before antenna repair (``route_drt.odb``; RTL 4115693, flow ff7068a), four threads, beside a clean-checkout ``make signoff`` of c0054e0 (route-6, eight threads).

* Extracted parasitics before the repairs (both corners loaded): setup -4.75 ns, hold -1.57 ns.
* ``repair_design`` found 412 slew and 376 capacitance misses and repaired 652 nets (210 buffers, 279 resized cells), under EST-0027 (no estimated parasitics: wire-load models on changed nets).
* ``repair_timing -setup`` resized 352 cells and swapped pins on 80: -4.27 to -3.52 ns (``solution_cfg[326]_reg/D``); rebuffering failed on many drivers (RSZ-0075), so no buffer went in.
* ``repair_timing -hold`` at both corners: 1,578 failing endpoints, 3,335 buffers (+2.3% area), -1.57 to -0.62 ns (RSZ-0064). Legalization moved 4,061 cells, at most 170 um.
* 11,177 nets lost their wires; the incremental global route took minutes. The detailed route, which keeps every other net's wires, counted 272,384 violations at 30% of its first pass, 18 minutes in; route-5's route of every net from its guides had 5,765 at the same point. The test was stopped there.

Decision: the ECO routes every signal net again from its guide (commit dedc6be), as the route stage does; antenna repair moved from the route stage to the end of the ECO stage, because diodes placed before the ECO would be rerouted there anyway. Route-6, which had reached the route stage's detailed route with the old stage, was stopped, and a clean-checkout run of dedc6be was started. A second test of the stage (dedc6be, the same database, four threads) then showed the wires' removal ahead of ``global_route -end_incremental`` slowing that incremental global route: it was still running on one thread after 11 minutes, where eco-2's had ended within 5. The removal now follows the incremental global route (commit 3203064); the run of dedc6be, then in its hold stage, was stopped, and route-7 started from a clean clone of 3203064. A third test on the same database with that order finished its incremental global route within minutes and its detailed route of every net counted 45,069 and 12,940 violations after the first two passes, as the route stage does; it was stopped there to leave the cores to route-7.
