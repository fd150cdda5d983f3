eco-3: antenna repair on the ECO stage's global route
=====================================================

A test of ``flow/eco.tcl`` of commit 2461c8b on route-7's ``route.odb`` (flow 3203064), eight threads, started at 04:43 after route-7 was stopped. The stage repaired as in route-7 (the same figures to the digit: setup -3.18 ns after setup repair, 3,270 hold buffers) and routed globally, then removed every signal wire (80,185 nets) and ran ``repair_antennas -ratio_margin 10 -iterations 3`` on the global route.

``repair_antennas`` inserted 2,576 diodes (GRT-0015) by 04:59, against 1,493 for route-7's first round after its detailed route. It then ran on one thread with no further output until the test was stopped at 05:36, 37 minutes later, before any detailed routing. The same slowness had kept antenna repair out of the global-route stage before (route-2 and route-3, with the older global-route adjustments).

Decision: the ECO stage goes back to repair after its detailed route, in one round only (commit after 60f42ab), and what that round leaves is listed as a miss. A clean-checkout run then needs about: synthesis to global route with its repairs 1 h 5 min, route 40 min, ECO repairs and route 1 h, one antenna round up to 1 h, finish and views 15 min, ``signoff run`` 40 min and the own scripts 10 min; about 4 h 50 min at eight threads with nothing else running.
