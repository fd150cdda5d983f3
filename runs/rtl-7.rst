rtl-7: clock-gate enables for each capture buffer
=================================================

route-17's worst setup class, at the slow corner, ends at the capture buffers' stage clock gates: -0.412 ns at ``g_capture[6].u_capture.u_stage_gate`` and -0.339 ns at ``g_capture[0]``. The path leaves ``u_engine.capture_sample_reg`` (242 fF on its Q), passes a nand2, two fan-out buffers and an inv_4, and reaches an sg13g2_buf_16 that drives 630 fF to the enables of the sixteen even and stage gates, which stand in both pair rows (runs/route-17.rst). A gate's clock pin sits ahead of the registers' leaves in the tree, so the enable has less than a period from a register's clock.

Change
------

The sequencer loads the next values of ``capture_sample && !capture_index[0]`` and ``capture_sample && capture_index[0]`` into eight registers each (``u_even_copies`` and ``u_odd_copies``, ``pac_register_copies``), one for each capture buffer, and the buffer's even gate, stage gate and ``stage_write`` take them in place of the shared registers. The next values repeat the terms of the timeline process (``capture_sample_next``; the next ``capture_index[0]`` is ``capture_sample && !capture_index[0]``). The buffers take ``capture_index[8:1]`` as the stage's SRAM address, through registers only. Two assertions in the sequencer check every copy against the shared registers in every cycle. Synthesis keeps the sixteen registers apart (``u_engine.u_sequencer.u_even_copies`` and ``u_odd_copies``, 16 flops in route-19's synth.v).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run --only lock,design,bench`` on ebe37da
     - PASS: lock 2 of 2, design 14 of 14, bench 11 of 11 items (the six runs 24.6 s of CPU time together, with two flow runs on the machine)
   * - ``signoff run --only coverage,mutants`` on ebe37da
     - PASS: coverage 99.61% of lines and 99.42% of branches; mutants 26 of 30 (86.7%, at least 85) and 16 of 20 in control (80%, at least 70). The change moves line numbers and so draws another sample. Survivors: 2 (``solve_settings`` never reset), 13 (``g_capture[1]``'s ``read_issued`` stuck at 1), 20 (the CORDIC's ``step == 0``), 25 (a capture SRAM model's ``write`` stuck at 0); in control 94 (``solve_start`` stuck at 0 in the solver), 98 (the peak search's toggle match inverted), 99 (``g_capture[6]``'s ``read_issued`` never reset), 108 (``config_release[6]`` inverted). None is in the new registers. rtl-6's draw left survivors 2, 20 and 25, and 94, 98, 100 and 109 in control (27 of 30)
   * - ``signoff run --only bench`` with ``u_odd_copies`` loaded from the present values (``capture_sample && capture_index[0]``, one cycle late), in a scratch worktree
     - FAIL, as it must: ``workload``, ``resets`` and ``rerun`` stop at the new assertion (``pac_sequencer.sv:218``)

Routing and sign-off of the change: route-19.
