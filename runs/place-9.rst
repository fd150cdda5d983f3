place-9 and cts-5: the frozen RTL through the tree and hold repair
==================================================================

RTL of commit 5c924c7 (the release gates open on a superset of their change cycles), flow of commit 69bf773. The stages ran to the hold repair; the database was not routed.

.. image:: place-9.png
   :width: 600

Synthesis gave 66,275 cells (14,968 flops), 1.187 mm\ :sup:`2`. Placement: 57% of the core with the macros, after the tree 60%, after hold repair 61%.

.. list-table::
   :header-rows: 1

   * - figure
     - place-8 / cts-4
     - place-9 / cts-5
   * - clk_smp WNS at placement (ns)
     - -0.272
     - -0.353
   * - hclk WNS at placement (ns)
     - +0.75
     - -0.04
   * - TNS at placement (ns)
     - -9.2
     - -1.7
   * - trial global route overflow
     - 0
     - 0
   * - setup at the start of repair after the tree (ns)
     - -2.66 (release gate enable)
     - -2.29 (solution gate enable)
   * - setup at the end of cts (ns)
     - -0.45 (release gate enable)
     - -0.51 (solution_load to the release banks' data)
   * - clk_smp mean and latest insertion (ns)
     - 2.63, 3.02
     - 2.61, 3.17
   * - hold buffers at the fast corner
     - 1,491
     - 1,647

::

   place-9:  release_frame_reg  applied_reg                                        -0.35
             g_lane[7].u_lane.u_rotator.q_sine_inverted[6]_reg  ...q_sin_high[2]_reg -0.32
   cts-5:    solution_load_reg  g_lane[4].u_lane.cfg[14]_reg                       -0.51

The release gates left the failing list. Between place-8 and place-9 the RTL differs only in the release gates' enable, yet the worst placed path moved to two paths that met in place-8: repair on these buffering-bound paths still spreads by about 0.1 ns between runs, while TNS fell from -9.2 to -1.7 ns. After the tree the worst path is the solution's data path from clk_smp4 into the release banks, which starts 0.5 ns late because the divided clocks reach their registers about 0.46 ns after clk_smp (mean 3.07 against 2.61 ns). The tree builder could not delay the clk_smp root to balance them, since the latest clk_smp register (3.17 ns, a lane FIFO entry behind its gate) is already over the 2.7 ns limit.
