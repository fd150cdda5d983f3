rtl-5: register copies of busy and of each lane's direction
============================================================

place-22, the clean-checkout placement of 0571f4d, read -0.502 ns on ``clk_smp``. The worst path starts at the sequencer's ``running`` register, which synthesis names after the lane port it drives (``g_lane[0].u_lane.probe_override_reg``), and ends at lane 4's release bank::

   0.53    0.53 ^ g_lane[0].u_lane.probe_override_reg/Q (sg13g2_sdfrbpq_2)
   0.20    0.73 v _106411_/Y (sg13g2_nor2_2)
   0.19    0.93 v wire11235/X (sg13g2_buf_16)
   0.15    1.08 ^ _106413_/Y (sg13g2_inv_16)
   ...
   0.24    3.77 v fanout7179/X (sg13g2_buf_8)
   1.12    4.89 ^ _187927_/Y (sg13g2_o21ai_1)
   0.43    5.33 v _187932_/Y (sg13g2_o21ai_1)
   0.00    5.33 v g_lane[4].u_lane.cfg[25]_reg/D (sg13g2_sdfrbpq_1)
          -0.50   slack (VIOLATED)

The ``nor2`` is ``busy``, the OR of ``running`` and ``solving``, which the engine passes to the configuration banks as ``apply_block``. Every element's release selection takes it, so one buffer tree carried it across the core, and it took 3.2 ns of the path before the bank's own logic. route-13 signed off the same class at -0.438 ns (``probe_override`` into ``g_lane[4].u_lane.cfg[12]``). rtl-3 gave each element copies of the release, the APPLY and the solver's load, but left ``apply_block`` shared. place-22's second path, ``element_apply[1]`` into ``g_lane[1].u_lane.cfg_tx_bypass``, read -0.11 ns.

route-13's worst path, -0.446 ns, ran from lane 3's ``direction_word`` to its FIFO's ``read_select[9]``. The register also selects the FIFO's input word, and its net reached the read position's logic through a 536 fF buffer and an ``a21oi_2`` of 0.98 ns driving a wire across the lane.

Change
------

The sequencer loads ``busy``'s next value, made from the same terms as its run state, into eight registers (``pac_register_copies``), one for each element. The engine brings them out as ``element_apply_block``, and each element's ``use_solution`` and ``use_next`` take their own copy. ``apply_block`` itself still opens the release and the shared release-gate enable.

Each lane keeps its direction in two registers, one for the input word's selection and one for the FIFO's read position, loaded from the same early notice. Both are reset to receive.

Assertions check that every copy equals its original in every cycle (``element_busy`` in the sequencer, ``element_apply_block`` in the configuration unit, ``direction_fifo`` in the lane). The ports, registers and cycles of the specified behaviour are as before. Synthesis has 15,186 registers against 15,170 (16 copies) and 123,356 cells (2,372,417 um\ :sup:`2`) against 122,092 (2,353,727 um\ :sup:`2`). ABC maps the unchanged logic differently (``sg13g2_buf_16`` goes from 322 to 578 cells and ``sg13g2_a21oi_1`` from 3,602 to 3,930), which accounts for most of the difference, as rtl-3 and rtl-4 also saw.

Placement
---------

place-23 ran ``make place`` on the change at four threads, from an empty build folder. place-22 is the clean-checkout placement of main before the change at eight threads. route-12 showed that the thread count leaves the figures unchanged through the global route.

.. list-table::
   :header-rows: 1

   * - ``place_timing.txt``, slow corner, 5% OCV
     - place-22 (0571f4d)
     - place-23 (rtl-5)
   * - clk_smp WNS
     - -0.502 ns (``running`` into lane 4's release bank)
     - -0.133 ns (lane 7's rotator sum, 26 logic levels)
   * - clk_smp2 WNS
     - +0.352 ns
     - +0.108 ns
   * - hclk WNS
     - +1.057 ns
     - +0.429 ns
   * - TNS
     - -1.289 ns
     - -1.830 ns
   * - violating paths listed in ``place_setup.txt``
     - 5, worst -0.50
     - 5, worst -0.13

No path from ``running`` or ``busy`` is among place-23's violations. Its second path, -0.11 ns, runs from lane 5's new ``direction_fifo`` through the delay selection, which is placed by the configuration bank, and ten ``sg13g2_buf_8`` wire buffers to the FIFO's read select. That is the wire route-13 read in lane 3, now at placement and in another lane. The copy gave the FIFO's select a register of its own, but the placer put that register by the configuration bank rather than by the FIFO, so it has not shortened the wire.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run --only lock,design,bench,coverage,mutants`` on the change
     - PASS. bench 11 of 11 items (238 s for six runs at ``-j 2`` on the shared machine), coverage 3 of 3, mutants 26 of 30 and 16 of 20 in control (1,470 s)
   * - ``tests/unit/pac_lane_tb.sv`` and ``tests/unit/pac_lane_config_tb.sv``, Verilator 5.046 (``--binary --timing --assert``) with the kit's cell models
     - UNIT PASS in both, with the figures of rtl-3 (1,101 frames and 174,681 rotations; 379 solutions applied and 4,507 blocked releases)
   * - the same benches on bad inputs, in a scratch copy
     - with element 0's ``element_apply_block`` tied low, the configuration bench stops at the new assertion (``pac_lane_config.sv:287``, 31.5 us). With the FIFO's direction copy loaded in every cycle, the lane bench stops at ``pac_lane.sv:245`` (13.5 us)
   * - ``signoff run --only bench`` with the sequencer's copies loaded from ``running``'s next value alone, in a scratch worktree
     - FAIL, ``workload`` and ``rerun`` stop at the sequencer's new assertion (``pac_sequencer.sv:156``)

The RTL's text changed, so sign-off draws a different set of mutants. The survivors are 2, 9, 20 and 25 in the whole draw and 94, 98, 100 and 109 in control, with mutant 105 in control counted as hung. Mutant 109 is tb-4's survivor 101 under a new number. Mutant 9 is new in this draw: ``g_lane[0].u_lane.u_reset.test_mode`` stuck at 0 at the select of lane 0's reset bypass. The bench's test-mode sequence pulses ``rst_smp_n`` and checks the beam-sum bus stages through their bypass, but no lane's output, so lane 0's bypass goes unobserved. tb-5 adds a case for it. The draw before the change had survivor 14 (capture 5's synchronizer without the reset of its second stage), which this draw does not contain.

``tests/unit/pac_engine_tb.sv`` takes the new port but was not run, since it has not built since rtl-1. Gate-level simulation, equivalence, the rtl, structure and crossings checks and the scan shift simulation need the final netlist, and the routed run of this commit gives them.
