eco-10: delay cells in front of output ports' buffers in the size stage
=======================================================================

route-20 signed off one hold miss in the test mode at an output port, ``lo_phase[16]`` (-0.005 ns at the fast corner). Its size stage had listed it, with 40 other output ports under the margin, and left them: it put delay cells only in front of a cell's pin.

Change
------

flow/size.tcl puts the delay cell of an output port in front of the port's buffer (every data port has one), at the buffer's input, under the same setup-room rule (2 ns in the flow's constraints at the slow corner and in the test mode). A port driven by anything but one buffer is listed and left. The insertion at a pin is one procedure (``insert_at_pin``), shared with the antenna buffers, where the two had repeated the same lines.

Test
----

The stage's seven sessions at four threads in a worktree of main with the change, on a copy of route-19's eco.odb, route-20's input. The first start stopped in the resize session (STA-0100: OpenSTA's ``get_nets -of_objects`` takes no port), and the port's driver is now found in the database; the resize and later sessions then ran again on the same listings.

.. list-table::
   :header-rows: 1

   * - reading
     - route-20's size stage (seven threads)
     - eco-10 (four threads)
   * - endpoints under the hold margin, delay cells
     - 67, 25 (41 output ports and one pin left)
     - 67, 66 (41 of them at output ports' buffers, ``lo_phase[16]`` at ``output6231/A``); one pin left, 1.88 ns of setup room
   * - hold in the test mode on the extraction, after
     - -0.004 ns
     - +0.029 ns
   * - hold at the fast corner, flow's constraints, after
     - +0.028 ns
     - +0.028 ns
   * - setup on the extraction, after
     - -0.032 ns
     - -0.022 ns
   * - antenna nets, capacitance and slew misses, router violations
     - 0, 0, 0
     - 0, 0, 0
   * - kept
     - yes
     - yes

The stage took 47 minutes at four threads. Not run on this change: finish, sign-off and the own checks; the difference in setup slack comes with the thread count and the resizes as well as the new cells.
