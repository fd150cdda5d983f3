eco-9: hold delay cells in the size stage
=========================================

route-17 signed off a func hold miss from ``scan_in[1]`` into a scan input (-0.019 ns at the fast corner) and a shift removal miss from ``rst_smp_n`` into ``u_smp2_reset.stage1`` (-0.026 ns on 4 endpoints). The ECO's hold sessions end at +0.03 ns on the extraction of the wires before the ECO's route session routes every signal net again, and the size stage read hold only in the flow's constraints (+0.011 ns), not in the test mode.

Change (1e9b5ac)
----------------

flow/size.tcl has two more sessions. ``before_hold`` lists the endpoints under the hold margin (0.03 ns) in the flow's constraints at the fast corner on the extraction of eco.odb; ``before_hold_shift`` does the same in the test mode at both corners, with each listed endpoint's setup slack in that mode. The resize session puts an sg13g2_dlygate4sd3_1 at each listed pin where setup has 2.0 ns of room in the flow's constraints at the slow corner and in the test mode, as the ECO's hold sessions do, and routes the split nets with the antenna buffers' nets. ``after_hold_shift`` reads test-mode hold on the routed result, and the stage keeps its result only if that is met or no worse than before, beside its other rules. An output port under the margin is listed and left: a delay cell goes only in front of a cell's pin.

Test
----

The stage's seven sessions at four threads in a worktree of main with the change, on a copy of route-18's route.odb (before its ECO, so with the hold misses that the ECO repairs) as eco.odb. The listings then took at most 200 endpoints of a path group (the committed stage takes 2,000): 499 endpoints in the flow's constraints and 200 in the test mode.

.. list-table::
   :header-rows: 1

   * - reading
     - before
     - after
   * - setup on the extraction, slow corner
     - -0.365 ns
     - -0.099 ns
   * - hold at the fast corner, flow's constraints
     - -0.216 ns
     - -0.110 ns (output ports)
   * - hold in the test mode
     - -0.216 ns
     - -0.107 ns (output ports)
   * - nets over the antenna ratio
     - 66
     - 3 (9 after the first round)
   * - pins over their capacitance or slew limit
     - 10
     - 9 (the memories' outputs)
   * - router violations
     - 
     - 0 after each round

421 delay cells went in of 500 listed endpoints. 77 output ports (``lo_phase`` and lane outputs in the test mode) and 2 pins with less than 2 ns of setup room in the flow's constraints (``capture_word[26]_reg/D``, ``u_engine.u_solver.current[17]_reg/D``) were left. The stage kept its result. The session took 42 minutes at four threads beside two flow runs, most of it in the router's two rounds.

Not shown by this test: the stage on an ECO database, where few endpoints are under the margin, and sign-off's reading after it; route-19 runs it.
