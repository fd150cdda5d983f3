rtl-6: a first-sample flag for each capture buffer
==================================================

route-14's worst setup class, six endpoints from -0.30 to -0.42 ns at the slow corner, ends at the odd capture buffers' ``stage_data[47]`` and ``even_sample[23]``::

   0.77    3.78 v u_engine.capture_index[6]_reg/Q (sg13g2_sdfrbpq_1)
   0.65    4.43 v fanout11390/X (sg13g2_buf_2)
   ...
   0.60    5.76 ^ _208800_/Y (sg13g2_nor4_2)
   ...
   0.93    7.77 ^ fanout13466/X (sg13g2_buf_2)
   0.09    7.86 ^ u_engine.g_capture[7].u_capture.stage_data[47]_reg/D (sg13g2_sdfrbpq_1)
          -0.417   slack (VIOLATED)

Bit 47 of a stored word, and bit 23 of the even sample, flag the round's first sample. Each capture buffer made the flag as ``capture_index == 0`` from the sequencer's shared index, and synthesis built one decode for all eight buffers. Its last buffer drove nine loads from capture 1 to capture 7, over 930 um of the core's height.

Change
------

The sequencer loads whether the next index is not 0, ``capture_sample && capture_index != 511``, into eight registers (``pac_register_copies``), one for each capture buffer, and the buffer takes its first-sample flag as the inverse of its own copy. The copies are stored inverted so that they reset with the index, whose reset value is 0. An assertion in the sequencer checks every copy against ``capture_index != 0`` in every cycle. The index itself still goes to every buffer for the word address and the packing gates, through registers only.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run --only lock,design,bench,coverage,mutants`` on the change
     - PASS. bench 11 of 11 items (the six runs 42 s together, on the machine loaded by other runs), coverage 99.61% of lines and 99.41% of branches, mutants 27 of 30 and 16 of 20 in control. The draw is rtl-5's with tb-5's case, only moved in line numbers: survivors 2, 20 and 25, and 94, 98, 100 and 109 in control
   * - ``signoff run --only bench`` with the copies loaded from ``capture_sample`` alone, in a scratch worktree
     - FAIL, ``workload``, ``resets`` and ``rerun`` stop at the new assertion (``pac_sequencer.sv:171``)
   * - ``make place check-floorplan`` at eight threads (place-25)
     - clk_smp -0.098 ns (``config_release[3]`` into lane 3's release bank), clk_smp2 +0.580, hclk +1.063 ns, TNS -1.56 ns, against -0.133, +0.108, +0.429 and -1.83 ns in place-24; the floorplan check passes

The class was not among the worst paths that route-14 reported at placement or at the global route, so place-25 can show only that the placement did not get worse. Not run: routing and sign-off of the change, gatesim, equivalence, the scan shift and reset simulations on its netlists.
