route-2: routing of cts-4 (stopped in global routing)
=====================================================

Database of cts-4 after hold repair (place-8, RTL 476f29f), flow of commit 04bc600. The run was meant to go to GDS and through the whole sign-off; it did not reach detailed routing, so no routed figure, GDS or sign-off result comes from it.

Three attempts at the global-route stage:

1. ``global_route`` without ``-allow_congestion`` stopped with GRT-0116 after its 50 extra iterations: 57 gcells over capacity by 1 to 8 tracks, 55 of them at the south end of the beam-sum channel (x 1,000 to 1,300 um, y 0 to 100 um), where the stage-1 registers, the ``pt_in`` pins, their input buffers and clock leaves meet. The trial routes at placement (place-8, place-9) had no overflow; the tree and 1,491 hold buffers, spread over the core rather than at that spot, took the design from 57% to 61% of the core.
2. With ``-allow_congestion``, the timing repair inside the incremental global route (the stage as in route-1's fix) ran ``repair_design`` on global-route parasitics in one thread and had not finished its first pass after 35 minutes. It was stopped, and the flow now repairs no timing at global route (commit 04bc600); the ECO stage repairs on extracted parasitics.
3. Without repair (6 threads): global routing took 41 minutes and ended with a total overflow of 269 (Metal2 52, Metal3 22, Metal4 163, Metal5 32; worst gcell 25 tracks over, vertical). Antenna repair found 396 violations, inserted 142 jumpers on 127 nets and 392 diodes, and was still rerouting the 1,140 nets concerned, in one thread, more than 70 minutes later, when the run was stopped at the end of the session.

The overflow has to go before detailed routing is worth starting, and global routing at this congestion costs most of an hour. Next: spread the south end of the beam-sum channel (the stage-1 registers are placed by hand in rows there) and look at the Metal4 overflow by gcell, then route again on the frozen RTL's database (cts-5).
