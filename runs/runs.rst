Runs
====

One row for each run that reached a stage worth recording. Slack is at the slow corner with 5% OCV and ideal clocks unless the stage is after the clock tree. Hold is the worst hold slack at the fast corner. Overflow is the global router's total overflow. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS clk_smp (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - place-1
     - f120501
     - global placement, repair, trial global route
     - -4.09
     - -8,771
     - +0.43
     - 0
     - not run
     - 1.084
     - :doc:`place-1`
   * - place-2
     - c5b1251
     - global placement, repair
     - -2.63
     - -2,969
     - +0.47
     - not measured
     - not run
     - 1.213
     - :doc:`place-2`
   * - place-3
     - 6d4befe
     - global placement, repair without buffering, trial global route
     - -2.79
     - -2,426
     - +0.22
     - 0
     - not run
     - 1.216
     - :doc:`place-3`
   * - place-4
     - 35ad1d2
     - global placement, repair, trial global route
     - -1.04
     - -132
     - +0.22
     - 0
     - not run
     - 1.487
     - :doc:`place-4`
   * - place-5
     - 35ad1d2
     - global placement, repair in two passes, trial global route
     - -0.47
     - -11
     - +0.22
     - 0
     - not run
     - 1.513
     - :doc:`place-5`
   * - cts-1
     - 35ad1d2
     - clock tree (tree builder), repair
     - -1.47
     - not read
     - -1.86
     - not run
     - not run
     - 1.775
     - :doc:`cts-1`
   * - cts-2
     - 35ad1d2
     - clock tree (H-tree by script), repair
     - -1.00
     - -169
     - -0.05
     - not run
     - not run
     - not read
     - :doc:`cts-2`
   * - route-1
     - 35ad1d2
     - GDS, sign-off in parts
     - -2.24 (hclk -5.11)
     - -1,200
     - -1.53
     - 0 (router)
     - 523 opens, 21 antennas
     - 1.789
     - :doc:`route-1`
   * - place-6
     - a3a95e2
     - global placement, repair in two passes, trial global route
     - -0.85
     - -16
     - +0.22
     - 0
     - not run
     - 1.495
     - :doc:`place-6`
   * - cts-3
     - a3a95e2
     - clock tree (H-tree by script), repair
     - -1.25
     - not read
     - -0.91
     - not run
     - not run
     - 1.698
     - :doc:`cts-3`
   * - place-7
     - 476f29f (before its last change)
     - global placement, repair on every endpoint, trial global route
     - -0.88
     - -18
     - not kept
     - 0
     - not run
     - not kept
     - :doc:`place-7`
   * - place-8
     - 476f29f
     - global placement, repair on every endpoint, trial global route
     - -0.27
     - -9.2
     - +0.22
     - 0
     - not run
     - 1.500
     - :doc:`place-8`
   * - cts-4
     - 476f29f
     - clock tree (H-tree by script), setup repair, hold repair at the fast corner
     - -0.45
     - not read
     - +0.03 (placement parasitics)
     - not run
     - not run
     - 1.641
     - :doc:`cts-4`
   * - place-9
     - 5c924c7
     - global placement, repair on every endpoint, trial global route
     - -0.35
     - -1.7
     - +0.22
     - 0
     - not run
     - 1.502
     - :doc:`place-9`
   * - cts-5
     - 5c924c7
     - clock tree (H-tree by script), setup repair, hold repair at the fast corner
     - -0.51
     - not read
     - +0.03 (placement parasitics)
     - not run
     - not run
     - 1.648
     - :doc:`place-9`
   * - place-10
     - 5c924c7
     - global placement at 47%, three-round repair with rebuffer chains removed, trial global route
     - -0.186
     - -14.9
     - +0.23
     - 0
     - not run
     - 1.500
     - :doc:`place-10`
   * - place-11
     - 5c924c7
     - as place-10, with only series chains of rebuffer cells taken out
     - -0.138
     - -0.77
     - +0.23
     - 0
     - not run
     - 1.501
     - :doc:`place-11`
   * - cts-6
     - 5c924c7
     - clock tree (H-tree by script), three-round setup repair, hold repair at the fast corner
     - 0.00
     - not read
     - +0.03 (placement parasitics)
     - not run
     - not run
     - 1.652
     - :doc:`cts-6`
   * - route-2
     - 476f29f
     - global route and antenna repair (stopped; see the record)
     - not timed
     - not timed
     - not timed
     - 269
     - not run
     - 1.641
     - :doc:`route-2`
   * - route-3
     - 5c924c7
     - global and detailed route of cts-6, finish without antenna repair or ECO, sign-off in five parts
     - -11.05 (sign-off, slow; -0.41 on placement parasitics before routing)
     - -2,845 (sign-off, slow, setup)
     - -2.33 slow, met fast (sign-off)
     - 80
     - 0 (router); deck not read
     - 1.652
     - :doc:`route-3`
   * - gr-1
     - 5c924c7
     - global route of route-3's hold database with adjustments 0.35 on Metal2 and 0.3 on Metal3
     - -2.06 (global-route parasitics, both corners; route-3 at the same stage -4.48)
     - -411
     - -1.43 (global-route parasitics)
     - 0
     - not run
     - 1.652 (route-3's hold database)
     - :doc:`gr-1`
   * - route-4
     - 4115693
     - ``make signoff`` from a clean clone, stopped in detailed routing (superseded by route-5)
     - -3.78 (global-route parasitics, both corners); -0.136 at placement
     - -539 (global-route parasitics)
     - -1.52 (global-route parasitics)
     - 0
     - 9,457 router violations after the third pass, when stopped
     - not read
     - :doc:`route-4`
   * - route-5
     - 4115693 (flow ff7068a)
     - ``make signoff`` from a clean clone to the route stage's second antenna round; sign-off of its detailed route without antenna repair or ECO
     - -5.61 (sign-off, slow); -0.136 at placement
     - -1,760 (sign-off, slow, setup)
     - -0.96 slow, -0.40 fast (sign-off)
     - 0
     - 0 (router); deck pass (main rules)
     - 1.653
     - :doc:`route-5`
   * - eco-1
     - 35ad1d2
     - ECO stage on route-1's routed database (test; stopped in detailed route, DRT-1010)
     - -3.77 before
     - not read
     - -2.18 before
     - not run
     - not run
     - not read
     - :doc:`eco-1`

   * - cts-7
     - 4115693 (flow 2490920)
     - tree, hold repair and global route of route-5's placement with each clock cell beside its trunk buffer
     - -2.81 (global-route parasitics, both corners; route-5 -3.89)
     - -341 (global-route parasitics)
     - +0.03 (placement parasitics, after hold repair)
     - 0
     - not run
     - not read
     - :doc:`cts-7`
   * - eco-2
     - 4115693 (flow c0054e0)
     - ECO stage on route-5's detailed route (test; stopped in its detailed route, 272,384 violations at 30% of the first pass)
     - -4.75 before, -3.52 after setup repair (extracted, both corners)
     - -319 after setup repair (endpoints)
     - -1.57 before, -0.62 after hold repair (both corners)
     - not read
     - not run
     - not read
     - :doc:`eco-2`
   * - route-6
     - 4115693 (flow c0054e0)
     - ``make signoff`` from a clean clone, stopped in the route stage's detailed route for eco-2's finding
     - -3.89 (global-route parasitics, both corners)
     - -521 (global-route parasitics)
     - -1.48 (global-route parasitics)
     - 0
     - 40,283 router violations after the first pass, when stopped
     - not read
     - :doc:`eco-2`
   * - gr-2
     - 4115693 (flow 3203064 and a test script)
     - global route of route-7's hold database, then repair on global-route parasitics
     - -0.51 (global-route parasitics, both corners; -2.81 before the repair)
     - -61 (global-route parasitics)
     - -1.48 (global-route parasitics, both corners)
     - 0
     - not run
     - not read
     - :doc:`gr-2`
   * - route-7
     - 4115693 (flow 3203064, views f9020e9)
     - ``make signoff`` from a clean clone, stopped in the ECO stage's first antenna round
     - -3.18 after the ECO's setup repair (extracted, both corners); -2.81 at global route
     - -205 after the ECO's setup repair (startpoints)
     - -0.64 after the ECO's hold repair (both corners)
     - 0
     - 0 (route stage and ECO detailed routes); 3,313 in the antenna round when stopped
     - not read
     - :doc:`route-7`
   * - eco-3
     - 4115693 (flow 2461c8b)
     - ECO stage on route-7's route with antenna repair on its global route (test; stopped after 37 minutes on one thread following the diode insertion)
     - -3.18 after setup repair (as route-7)
     - -205 (as route-7)
     - -0.64 after hold repair (as route-7)
     - not read
     - not run
     - not read
     - :doc:`eco-3`
   * - route-8
     - 4115693 (flow 5fe0e11)
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean clone, to its verdict: SIGNOFF FAIL (antenna, slack, clocks, electrical open; record failed on a stale pending row)
     - -1.83 at sign-off (slow corner, extracted); -0.96 after the ECO's setup repair; -0.51 at global route after its repairs
     - -330 at sign-off (896 endpoints)
     - -0.12 func fast at sign-off (54 endpoints); shift -0.42 fast, -0.60 slow
     - 0
     - 0 (sign-off routing and the kit's main DRC rules); 55 antenna nets
     - 1.722 (sign-off's cell area)
     - :doc:`route-8`
   * - hold-1
     - 4115693 (flow 5fe0e11 and the hold_shift stage)
     - test-mode clock balance and hold repair on route-7's hold database, then the global-route stage
     - -0.68 at global route after its repairs (global-route parasitics, both corners)
     - -56 (global-route parasitics)
     - +0.03 in mode shift after the repair (placement parasitics, both corners)
     - 0
     - not run
     - not read
     - :doc:`hold-1`
   * - place-12
     - 4115693 (flow d4d3369)
     - 52% floorplan with pair rows: placement, repair, trial global route
     - -0.222
     - -0.92
     - not read
     - 0
     - not run
     - 1.532
     - :doc:`place-12`
   * - place-13
     - 4115693 (flow acdd8a4)
     - as place-12, tie cells shared
     - -0.221
     - -0.93
     - not read
     - 0
     - not run
     - 1.510
     - :doc:`place-13`
   * - place-14
     - 4115693 (flow 0ad5b60, density 0.59)
     - as place-13 with the fitted RC
     - -1.413
     - -23.4
     - not read
     - 0
     - not run
     - 1.528
     - :doc:`place-14`
   * - cts-8
     - 4115693 (place-13's database, flow d71fbfa with the fitted RC)
     - tree, hold in both modes, global route with its repairs
     - -0.75 at global route after its repairs (global-route parasitics, both corners)
     - -92 (global-route parasitics)
     - +0.03 func, +0.02 shift after the hold passes (placement parasitics)
     - 0
     - not run
     - 1.665 after the hold passes
     - :doc:`cts-8`
   * - ant-1
     - 4115693 (cts-8's global route)
     - antenna repair on the global route, one iteration
     - not read
     - not read
     - not read
     - not read
     - 448 antenna nets on the global route, 85 after 208 jumpers and 625 diodes
     - not read
     - :doc:`ant-1`
   * - place-15
     - 4115693 (flow acdd8a4, timing-driven)
     - placement, repair, trial global route
     - -0.535
     - -7.58
     - not read
     - 0
     - not run
     - 1.512
     - :doc:`place-15`
   * - rc-1
     - 4115693 (route-8's final database, flow 5fe0e11; scripts d06047e)
     - parasitics of the final database: placement and global-route estimates with the stock and fitted RC against sign-off's extraction
     - -1.83 on sign-off's SPEF; placement estimate -1.17 stock, -1.75 fitted; global-route estimate on two routes -1.39 and -2.03 stock, -1.82 and -3.03 fitted
     - -401 on sign-off's SPEF; -46 and -134 placement; -84 and -76 stock, -529 and -460 fitted on the global routes
     - -0.54 stock, -0.53 fitted (placement estimate)
     - not read
     - not run
     - as route-8
     - :doc:`rc-1`
   * - clock-report-1
     - 4115693 (route-8's final database; report and SDC b15674e)
     - ``scripts/clock_report.sh`` on route-8's final database and sign-off's SPEF, three corners and both modes: CLOCK REPORT FAIL (clock slew over the new limit in every session, delay cells on both divider outputs)
     - as route-8 (the report's worst pair -0.89, ``clk_smp`` to ``clk_smp2``)
     - not read
     - as route-8 (the report's worst pair -0.09, ``clk_smp`` to ``clk_smp2``)
     - as route-8
     - not run
     - not read
     - :doc:`clock-report-1`
   * - cts-9
     - 4115693 (place-16's database, flow 7af9a5c)
     - tree stage with leaf and middle spans of 150 and 400 um against 80 and 300 um
     - -0.46 after the tree's repairs (placement parasitics, both corners), -0.41 at 80 / 300 um
     - not read
     - not a real figure with both corners loaded
     - not run
     - not run
     - 1.605 (1.645 at 80 / 300 um)
     - :doc:`cts-9`
   * - place-16
     - 4115693 (flow bb140a7)
     - placement, repair, trial global route, floorplan check
     - -1.592
     - -26.1
     - not read
     - 0
     - not run
     - 1.527
     - :doc:`place-16`
   * - rtl-1
     - 327e0b8 (flow bb140a7's synthesis steps)
     - unit and block synthesis timed with OpenSTA (ideal clocks, no wire load), bench, mutants and coverage; no placement
     - not measured (no placement)
     - not measured
     - not measured
     - not run
     - not run
     - 1.158 (synthesis, ABC buffers left out)
     - :doc:`rtl-1`
   * - gr-3
     - 4115693 (place-16's database, flows 7af9a5c and ecd012b)
     - tree, hold in both modes, global route with its repairs and an antenna round
     - -0.72 at global route after its repairs (150 / 400 um leaves; -0.81 at 80 / 300)
     - -56 (global-route parasitics)
     - +0.03 after the hold passes (placement parasitics)
     - 0
     - not run; 58 antenna nets left on the global route
     - 1.628 after the hold passes (150 / 400 um)
     - :doc:`gr-3`
   * - place-17
     - rtl-1 and rtl-2 (flow f90797f)
     - placement, repair, trial global route, floorplan check
     - -0.413 (clk_smp2 -0.179, hclk -0.312)
     - -5.78
     - not read
     - 0
     - not run
     - 1.550
     - :doc:`place-17`
   * - route-9
     - 4115693 (cts-8's database; route, ECO and finish of d71fbfa to 7af9a5c; sign-off from d490484)
     - routed, ECO, finish, ``signoff run`` (SIGNOFF FAIL: 25 pass, antenna, slack, clocks, electrical open, record not route-8's)
     - -0.42 func setup slow (sign-off)
     - -14.9 (sign-off, func slow)
     - -0.43 func typical, -0.49 shift typical
     - 0
     - 0 (routing and the kit's main rules); 445 antenna nets, no round
     - 1.675 (sign-off's cell area)
     - :doc:`route-9`
   * - gr-4
     - rtl-1 and rtl-2 (place-17's database, flow f90797f)
     - tree, hold in both modes, global route with its repairs and an antenna round
     - -1.06 at global route after its repairs (global-route parasitics, both corners)
     - -226 (global-route parasitics)
     - +0.03 after the hold passes (placement parasitics)
     - 0
     - not run; 68 antenna nets left on the global route
     - not read
     - :doc:`gr-4`
   * - views-2
     - as route-9 (its final database; views session of this change)
     - slow views session with and without the SDC's port driver
     - not a timing run
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`views-2`
   * - rtl-3
     - 6397574 (flow 874e967's synthesis steps)
     - unit and block synthesis timed with OpenSTA (ideal clocks, no wire load), bench, mutants and coverage; no placement
     - not measured (no placement)
     - not measured
     - not measured
     - not run
     - not run
     - 1.176 (synthesis, ABC buffers left out)
     - :doc:`rtl-3`
   * - cts-10
     - rtl-1 and rtl-2 (place-17's database, flow 1035a80)
     - tree with a fixed number of cells below every H-tree box, hold in both modes, global route to its slew repair (the timing repair was stopped unfinished)
     - -5.89 at global route before its repairs and -4.08 after the slew repair (global-route parasitics, both corners; the timing repair stopped unfinished); -0.44 after the tree's repairs (placement parasitics)
     - -275 before the global route's repairs
     - +0.02 after the hold passes (placement parasitics)
     - 0
     - not run; the antenna round was not reached
     - not read
     - :doc:`cts-10`
   * - gr-5
     - rtl-3 (flow 874e967 with cts-10's tree and a slew margin at placement)
     - placement trials place-18 to place-21, tree, hold, global route (gr-5); gr-6 stopped at its global route
     - -7.38 at global route after its repairs (lane 0's rotator); -1.82 at placement (place-19)
     - -197 (global-route parasitics)
     - +0.03 after the hold passes (placement parasitics)
     - 0 (gr-6: 4,692)
     - not run
     - not read
     - :doc:`gr-5`
   * - route-10
     - 874e967 (release 1.0, clean checkout, rtl-1 and rtl-2)
     - ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF FAIL, 23 passed, routing and lvs failed, antenna, slack, clocks and electrical open
     - -9.89 (sign-off, slow corner; lane 0's rotator)
     - -108 (342 endpoints)
     - -0.25 fast (-0.44 slow), one or two endpoints
     - 0
     - 0 on the kit's main rules; 22 router shorts
     - 1.671 (sign-off's cell area)
     - :doc:`route-10`
   * - gr-7
     - 49f4a70 with beam-sum stage 1 in the foot of pair row 1's channel
     - placement, tree, hold, global route at four threads
     - -0.32 at global route after its repairs (-1.21 before); -0.08 at placement
     - -21 (global-route parasitics)
     - not read on routed parasitics; 607 and 49 hold buffers
     - 0
     - not run
     - not read
     - :doc:`gr-7`
   * - tb-4
     - 3da7e2f's RTL (rtl-3) with the bench of 32fbf31
     - bench, mutants and coverage; no synthesis or placement
     - not measured (no placement)
     - not measured
     - not measured
     - not run
     - not run
     - not measured
     - :doc:`tb-4`
   * - rtl-4
     - 42f567d (flow 49f4a70's synthesis steps)
     - block synthesis timed with OpenSTA in both modes (ideal clocks, no wire load), bench, mutants, coverage, the early sign-off on the netlist, four-state reset simulation and the clock unit's bench; no placement
     - not measured (no placement)
     - not measured
     - not measured
     - not run
     - not run
     - 1.174 (synthesis, ABC buffers left out)
     - :doc:`rtl-4`
   * - route-11
     - 49f4a70 (clean checkout)
     - ``make signoff SIGNOFF_ARGS=--record``, stopped during its global route once gr-7 had shown the stage-1 move at the global route; placement read -1.82 ns (lane 0's rotator, as in place-19)
     - -1.82 at placement
     - -17 at placement
     - not read
     - not reached
     - not run
     - not read
     - none (this row)
   * - route-12
     - 053ff33 (clean checkout; the flow of d42f15b, gr-7's)
     - ``make signoff SIGNOFF_ARGS=--record``, stopped in its detailed route at 02:01 UTC so that gr-7's routed continuation could finish inside the session; to its global route every figure equals gr-7's (placement -0.084 ns, after the tree -0.10 ns, global route -0.32 ns and TNS -20.95 ns, 8,085,816 um of wire)
     - -0.32 at global route after its repairs
     - -21 (global-route parasitics)
     - not read
     - 0
     - not run
     - not read
     - none (this row)
   * - eco-4
     - route-10's ECO database; route-13's ECO route
     - a final ECO after the ECO stage (extraction, repair, hold per corner, route of the changed nets); not in the flow
     - -9.89 and -0.69 (the flow's extraction, before repair)
     - not measured
     - +0.05 after its hold sessions in both trials
     - not run
     - the route of the changed nets stopped with DRT-1010 on kept wires
     - not read
     - :doc:`eco-4`
   * - route-13
     - gr-7's databases with the flow of d42f15b and 609102a's antenna fix (not a clean checkout)
     - route, ECO, finish, ``signoff run --record`` and the own checks: SIGNOFF FAIL, 23 passed, routing and lvs failed only on stale pending rows, antenna, slack, clocks and electrical open
     - -0.446 (sign-off, slow corner, 87 endpoints)
     - -11.9
     - met at every corner in both modes (worst +0.005 fast)
     - 0
     - 0 (routing and DRC clean); 13 antenna nets
     - 1.659 (sign-off's cell area)
     - :doc:`route-13`
   * - place-22
     - 0571f4d (rtl-4 and tb-4 on route-13's flow), clean checkout
     - ``make place`` at eight threads
     - -0.502 at placement (the sequencer's ``running`` register, named ``g_lane[0].u_lane.probe_override_reg``, through ``busy`` into ``g_lane[4].u_lane.cfg[25]``; ``element_apply[1]`` into ``g_lane[1].u_lane.cfg_tx_bypass`` second at -0.11), clk_smp2 +0.352, hclk +1.057; legalization moved cells at most 182.6 um
     - -1.29 at placement
     - not read
     - not run
     - not run
     - not read
     - none (this row)
   * - place-23
     - f77f7e9 (rtl-5), from an empty build folder in a worktree
     - ``make place`` at four threads
     - -0.133 at placement (lane 7's rotator sum); clk_smp2 +0.108, hclk +0.429
     - -1.83 at placement
     - not read
     - not run
     - not run
     - not read
     - :doc:`rtl-5`
   * - tb-5
     - f77f7e9's RTL (rtl-5) with the bench of 88bbc2e
     - bench, mutants and coverage; no synthesis or placement
     - not measured (no placement)
     - not measured
     - not measured
     - not run
     - not run
     - not measured
     - :doc:`tb-5`
   * - ant-2
     - route-13's ``eco_routed.odb`` with the antenna rounds of f77f7e9, then a third round from a driver script
     - antenna rounds at 10%, 30% and 50%, four threads
     - not measured
     - not measured
     - not measured
     - not run
     - 0 router violations after each round; antenna nets 87, 13, 3, 1
     - not read
     - :doc:`ant-2`
   * - route-14
     - f77f7e9 (rtl-5, the ECO's capacitance margin, two antenna rounds), clean checkout
     - ``make signoff SIGNOFF_ARGS=--record`` at eight threads through the views; make stopped at the floorplan check (``u_beam_sum.stage1[0]`` one row below the foot), and the sign-off and own checks ran by hand in the same checkout: SIGNOFF OPEN, 25 passed, antenna, slack, clocks and electrical open
     - -0.417 (sign-off, slow corner, 38 endpoints); -0.133 at placement, -0.23 at the global route
     - -3.46
     - met at every corner in both modes (worst +0.006 fast)
     - 0
     - 0 (routing and DRC clean); 2 antenna nets
     - 1.657 (sign-off's cell area)
     - :doc:`route-14`
   * - place-24
     - 76ce7d6 (the bus registers locked while legalizing), clean checkout
     - ``make place check-floorplan`` at eight threads
     - -0.133 at placement, the figures of place-23 and route-14; clk_smp2 +0.108, hclk +0.429
     - -1.83 at placement
     - not read
     - not run
     - not run
     - not read
     - none (this row); the floorplan check passes, with all 193 stage-1 registers in the foot
   * - place-25
     - 892fccf (rtl-6, on 76ce7d6's flow), in a worktree from an empty build folder
     - ``make place check-floorplan`` at eight threads
     - -0.098 at placement (``config_release[3]`` into lane 3's release bank); clk_smp2 +0.580, hclk +1.063
     - -1.56 at placement
     - not read
     - not run
     - not run
     - not read
     - :doc:`rtl-6`
   * - place-26
     - 2dfccca, with each lane's FIFO direction copy moved to its loads after global placement (not kept)
     - placement (``make groute`` at four threads, stopped at the tree)
     - -0.413 (``g_lane[1].u_lane.release_frame`` into ``fifo_out[6]``)
     - -2.70
     - not read
     - not run
     - not run
     - not read
     - :doc:`place-26`
   * - eco-5
     - f77f7e9 (route-14's ``route.odb``), flow/eco.tcl of 215b4e4
     - the ECO's setup session alone, slow corner only
     - -0.16 before repair and -0.10 after, on the flow's extraction (-0.62 and -0.49 with both corners loaded in route-14)
     - -1.84 before, -0.73 after
     - not run
     - not run
     - not run
     - not read
     - :doc:`eco-5`
   * - gr-8
     - 2dfccca (route-15's ``hold.odb``), flow/groute.tcl at the slow corner alone (not kept)
     - global route and its repairs, four threads
     - -0.76 before repair, -0.29 after (global-route parasitics; route-15's stage -0.78 and -0.25)
     - -29.41 before, -15.35 after
     - -0.13 (slow corner alone, not repaired)
     - not read
     - not run
     - not read
     - :doc:`gr-8`
   * - eco-6
     - 215b4e4 (route-15's ``eco_hold_shift.odb``), flow/eco.tcl of 7046051
     - the ECO's route session up to its repairs, slow corner only, four threads; then the whole session with its reroute at six threads
     - -1.33 after the electrical repair, -0.20 after resizing 9 cells (placement estimate); -0.15 on the flow's extraction of the reroute (``probe_override`` path -0.087)
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`eco-6`
   * - route-15
     - 215b4e4 (rtl-6, tb-5, the bus registers locked while legalizing, three antenna rounds, the hclk lift, the ECO's slew margin, the ECO's setup session at the slow corner alone); a clone of 2dfccca fast-forwarded to 215b4e4 before the ECO stage read its inputs
     - ``make signoff SIGNOFF_ARGS=--record`` at eight threads, every stage, the views, sign-off and the own checks: SIGNOFF FAIL, 25 passed; clocks and electrical fail only on their stale pending rows, antenna and slack open
     - -1.473 (sign-off, slow corner, 147 endpoints, one cone: eco-6); -0.098 at placement, -0.25 at the global route, -0.12 at the end of the ECO's setup session
     - -83.31
     - -0.051 fast, one endpoint (func); -0.015 in shift
     - 0
     - 0 (routing and DRC clean); 2 antenna nets
     - 1.677 (sign-off's cell area)
     - :doc:`route-15`
   * - place-27
     - b18a23a (route-15's ``floorplan.odb``), a partial placement blockage during global placement: over band 2 at 85%, 90% and 95%, and over the three lane bands at 96% (the last kept, after route-16's placement)
     - placement stage alone, three threads each; the kept change (bdf0ee6) then through the tree, hold, the global route, the detailed route and the ECO's setup session at four and five threads
     - -0.172, -0.142, -0.089 and -0.161 at placement (-0.098 without); bdf0ee6 -0.21 after the global route's repairs (-0.25 without), -0.25 after the ECO's setup session on the extraction (-0.12 in route-16)
     - -0.79, -0.79, -0.40 and -2.25 (-1.56 without); bdf0ee6 -11.05 at the global route (-14.11 without)
     - +0.03 after the hold passes (bdf0ee6)
     - 0 (trial global route and the global route, lane bands at 96%)
     - 0 router violations, 66 antenna nets after the detailed route (bdf0ee6)
     - not read
     - :doc:`place-27`
   * - eco-7
     - b18a23a (route-15's and route-16's ECO databases): the hold session repeated, a second hold round, a hold repair on the routed database (flow/fix.tcl, not kept), a hold margin of 0.10 ns (not kept), a fourth antenna round
     - ECO sessions alone, three and four threads
     - not read
     - not read
     - -0.033 before and +0.046 after the hold session's repair in the session, -0.033 reloaded; -0.051 on the routed database's extraction before the stopped repair
     - not read
     - the stopped repair: DRT-1010 on 58 kept nets, then 1,161,458 after the first iteration; the fourth antenna round clean, 2 antenna nets
     - not read
     - :doc:`eco-7`
   * - eco-8
     - b18a23a (route-16's ECO databases) with the flow of 4624058, 8125e7a, 80e6a63, 8800e69 and dcc2cfc: delay cells in the ECO's hold sessions on the re-read extraction; the extraction read in the ECO's route session (not kept); the size stage, with and without pin swaps and a 0.05 ns setup margin, with antenna buffers and a second antenna round
     - ECO and size sessions alone, four to six threads
     - -0.182 on route-16's eco.odb; -0.044 after the size stage (TNS -0.071), -0.039 with the antenna buffers; -0.118 with pin swaps and the margin
     - -0.071 after the size stage
     - -0.033 before the hold session's delay cell; -0.043 on route-16's eco.odb before and after the size stage
     - not read
     - the size stage's router clean in four iterations; 2 antenna nets after its first round (4 before), 0 after the second (dcc2cfc)
     - not read
     - :doc:`eco-8`
   * - route-16
     - b18a23a (route-15's flow with the ECO's route session resizing for setup at the slow corner alone, 7046051), a fresh clone unchanged during the run
     - ``make signoff SIGNOFF_ARGS=--record`` at eight threads, every stage, the views, sign-off and the own checks: SIGNOFF FAIL, 26 passed; electrical fails on one capacitance miss, antenna and slack open
     - -0.182 (sign-off, slow corner, 42 endpoints, the clk_smp reset into element 1's release gate); -0.098 at placement, -0.25 at the global route, -0.12 at the end of the ECO's setup session, -0.20 after the route session's resizing
     - -2.14
     - -0.043 fast, one endpoint (func); -0.007 in shift
     - 0
     - 0 (routing and DRC clean); 4 antenna nets
     - 1.677 (sign-off's cell area)
     - :doc:`route-16`
   * - route-17
     - dcc2cfc (route-16's flow with bdf0ee6's blockage over the lane bands, the ECO's hold delay cells and the size stage), a fresh clone fast-forwarded between stages from 0e8606b (runs/route-17.rst)
     - ``make signoff SIGNOFF_ARGS=--record`` at eight threads, every stage, the views, sign-off and the own checks: SIGNOFF OPEN, 26 passed; antenna, slack and electrical open; the final floorplan check passes
     - -0.412 (sign-off, slow corner, 29 endpoints, ``capture_sample`` into the capture stage gates); -0.161 at placement, -0.21 at the global route, -0.25 at the end of the ECO's setup session, -0.412 on the size stage's extraction (-0.335 after it, not kept)
     - -1.72
     - -0.019 fast, one endpoint from ``scan_in[1]`` (func); shift removal -0.026 on 4 endpoints
     - 0
     - 0 (routing and DRC clean); 1 antenna net
     - 1.668 (sign-off's cell area)
     - :doc:`route-17`
   * - rtl-7
     - ebe37da (the capture buffers' gate enables from registers of their own)
     - ``signoff run --only lock,design,bench,coverage,mutants`` and a bad-input bench in a scratch worktree; routed in route-19
     - not run here
     - not run here
     - not run here
     - not run
     - not run
     - not read
     - :doc:`rtl-7`
   * - eco-9
     - 8f35d73 (route-18's route.odb as eco.odb) with 1e9b5ac's size stage
     - the size stage's seven sessions at four threads
     - -0.365 on the extraction, -0.099 after the stage
     - not read
     - -0.216 before, -0.110 after (output ports, left), 421 delay cells
     - not read
     - the stage's router clean in both rounds; 66 antenna nets before, 3 after
     - not read
     - :doc:`eco-9`
   * - route-18
     - 8f35d73 (route-17's flow with 72a7123's size stage), a fresh clone unchanged during the run
     - ``make signoff SIGNOFF_ARGS=--record`` at eight threads, every stage, the views, sign-off and the own checks: SIGNOFF FAIL, 25 passed; slack open; antenna and electrical fail only on stale pending rows; the final floorplan check passes
     - -0.366 (sign-off, slow corner, 4 endpoints, ``capture_sample`` into the capture stage gates); route-17's figures at every stage up to the size stage; -0.366 on the size stage's extraction after it (kept)
     - -0.791
     - -0.019 fast, one endpoint from ``scan_in[1]`` (func); shift removal -0.023 on 4 endpoints
     - 0
     - 0 (routing and DRC clean); no antenna net
     - 1.669 (sign-off's cell area)
     - :doc:`route-18`
   * - route-19
     - ebe37da (rtl-7) with 1e9b5ac's size stage, a fresh clone fast-forwarded before the size stage (runs/route-19.rst)
     - ``make signoff SIGNOFF_ARGS=--record`` at seven threads, every stage, the views, sign-off and the own checks: SIGNOFF FAIL, 26 passed; clocks fails on clk_smp's port skew, slack open; the final floorplan check passes
     - -0.046 (sign-off, slow corner, 3 endpoints, ``ahb_hwdata[1]`` into ``ahb_hreadyout_reg``); -0.42 at the global route, -0.08 at the end of the ECO's setup session, -0.137 on the size stage's extraction, -0.026 after it
     - -0.103
     - met in func; shift output hold -0.005 at ``lo_phase[16]``
     - 0
     - 0 (routing and DRC clean); no antenna net
     - 1.665 (sign-off's cell area)
     - :doc:`route-19`
   * - route-20
     - 1e37dc3 (route-19's layout to the ECO with the size stage reading the constraints again after the extraction), a fresh clone whose build folder began with route-19's stages to eco.odb (runs/route-20.rst)
     - the size stage, finish, views, ``signoff run --record`` and the own checks at seven threads: SIGNOFF FAIL, 26 passed; clocks fails on clk_smp's port skew, slack open; the final floorplan check passes
     - -0.032 (sign-off, slow corner, 1 endpoint, ``element_apply[4]`` into lane 4's ``cfg[39]``); -0.137 on the size stage's extraction, -0.032 after it
     - -0.032
     - met in func; shift output hold -0.005 at ``lo_phase[16]``
     - 0
     - 0 (routing and DRC clean); no antenna net
     - 1.665 (sign-off's cell area)
     - :doc:`route-20`
   * - eco-10
     - 1e37dc3's flow with output ports' delay cells in the size stage (route-19's eco.odb)
     - the size stage's sessions at four threads
     - -0.137 on the extraction, -0.022 after the stage
     - not read
     - +0.028 fast, flow's constraints; +0.029 in the test mode (-0.004 before)
     - not read
     - the stage's router clean in both rounds; 1 antenna net before, 0 after
     - not read
     - :doc:`eco-10`
   * - rtl-8
     - 2f6d21c (calibration and reset-crossing mends) with the bench of 302164a
     - ``signoff run --only design,bench,coverage,mutants``, ``make bench-lanes``, the bench on 5959947's RTL, and the crossing check with ``scripts/reset_fanin.tcl`` on both RTLs' floorplan databases
     - not run here
     - not run here
     - not run here
     - not run
     - not run
     - not read
     - :doc:`rtl-8`
   * - rtl-9
     - f5ff497 (an APPLY's snapshot taken at its commit) with the bench of c7b4d31
     - ``signoff run --only lock,design,bench,coverage,mutants``, the bench on 8c33989's RTL, and ``tests/unit/pac_ahb_slave_tb.sv``
     - not run here
     - not run here
     - not run here
     - not run
     - not run
     - not read
     - :doc:`rtl-9`
   * - route-21
     - f5ff497 (rtl-8 and rtl-9) with 56b6daa's flow: every stage to eco.odb in a fresh clone from an empty build folder, the size stages, finish, views, ``signoff run --record`` and the own checks in a clone of 56b6daa from that build (runs/route-21.rst)
     - SIGNOFF FAIL, 28 passed, slack failed; the final floorplan check, scan shift and reset simulations pass, the clock report fails
     - -0.181 (placement); -0.254 on the size stage's extraction; -0.258 at sign-off, 27 endpoints
     - -0.258
     - +0.030 in both modes
     - 0
     - 0 (routing, parasitics and DRC clean); no antenna net
     - 1.674 (sign-off's cell area)
     - :doc:`route-21`
   * - skew-1
     - f5ff497, route-21's ``size2.odb`` and extraction
     - probe sessions: one ``sg13g2_buf_1`` at the clock pins of route-21's failing registers, at the slow and the fast corner
     - -0.145 with the buffers (slow corner, new nets estimated from placement)
     - not read
     - hold at ``cfg[34]`` D 0.104, SCD 0.013 (fast corner)
     - not run
     - not run
     - not read
     - :doc:`skew-1`
   * - route-22
     - f5ff497 (rtl-8 and rtl-9) with 97928fc's flow: route-21's ``eco.odb``, then the size stages with useful skew, finish, views, ``signoff run --record`` and the own checks in a clone of 97928fc
     - SIGNOFF FAIL, 27 passed; slack failed on route-21's stale pending row only, clocks on typical-corner clock slew (4 pins); the clock report fails
     - -0.001 on the size stage's extraction, 0.000 after size2; met at sign-off (0 at the scan lockup latch)
     - 0
     - +0.028 in both modes
     - 0
     - 0 (routing, parasitics and DRC clean); no antenna net
     - 1.675 (sign-off's cell area)
     - :doc:`route-22`
   * - route-23
     - f5ff497 (rtl-8 and rtl-9) with fceac6a's flow: an empty build folder, the tree stage's clock-slew repair, every stage, ``signoff run --record`` and the clock report
     - SIGNOFF FAIL; slack fails on setup (3 endpoints), clocks only on route-22's stale pending row; clock-path slew over the SDC's limit on 3 H-tree inputs (typical) and 1 (fast), none at the slow corner; the clock report fails on insertion and skew
     - -0.65 at the global route after repair; -0.035 on the size stage's extraction, -0.032 at sign-off
     - see runs/signoff.csv
     - see runs/signoff.csv
     - 0
     - see runs/route-23.rst
     - see runs/signoff.csv
     - :doc:`route-23`
   * - route-24
     - f5ff497 (rtl-8 and rtl-9) with a3a6745's flow: route-23's ``eco.odb``, then the size stages with clock repeaters planned on the extraction, weak-driver buffers and one-cell useful skew, finish, views, ``signoff run --record`` and the own checks
     - SIGNOFF OPEN, 28 passed; slack open on setup (1 endpoint, pending row); clock-path slew none over at any corner in either mode; the clock report fails on insertion, skew and crossing skew
     - -0.045 after the first size pass, -0.007 after the second on the flow's extraction, -0.006 at sign-off
     - see runs/signoff.csv
     - +0.006
     - 0
     - clean
     - 1.687
     - :doc:`route-24`
   * - route-25
     - f5ff497 (rtl-8 and rtl-9) with 7f81f87's flow (tree stage with twins), from an empty build folder; stopped in the ECO stage's detailed route
     - ECO stage's setup pass
     - -0.91 at global route, -0.06 after the ECO setup pass on the extraction
     - -38.37 at global route
     - not measured
     - 0
     - clean after route
     - not measured
     - :doc:`route-25`
   * - route-26
     - f5ff497 (rtl-8 and rtl-9) with 60472f1's flow (tree stage with twins, items split at the memory rows), from an empty build folder; not at sign-off when recorded
     - second size stage (the first not kept: hold -0.040 ns after it)
     - -0.85 at global route, -0.10 after the ECO setup pass, -0.203 before and -0.040 after the first size stage on the extraction
     - -43.82 at global route
     - not measured
     - 0
     - clean after route
     - not measured
     - :doc:`route-26`
