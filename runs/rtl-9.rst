rtl-9: an APPLY dropped by ahb_hresetn and the snapshot of a waiting APPLY
==========================================================================

One defect of 2f6d21c's RTL (rtl-8), and the change of f5ff497 that mends it. The bench test of c7b4d31 shows it.

Cause and change
----------------

The register file loaded ``apply_snapshot`` at the edge that accepts an APPLY, and saw the AHB reset only through ``ahb_hresetn_step`` from that edge on. The slave drops the command one edge later, when ``hresetn_sampled`` shows that the accepting edge saw the reset low. An APPLY dropped so had already replaced the snapshot that a waiting APPLY carries, and the release put the dropped APPLY's registers in force.

The snapshot is now taken at the commit, the edge after the acceptance, under ``apply_commit``. The element registers cannot change between the two edges of a committed APPLY: the next write's data phase ends at the commit edge itself, and the register file sees an AHB reset that falls after the accepting edge only from the commit edge on. A request that leaves at the commit takes the element registers directly, through a select in front of ``apply_cfg`` (43 bits for each of the eight elements). START loads no snapshot at its acceptance, so it has no such case.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run --only bench`` with c7b4d31's bench on 8c33989's RTL, in a scratch worktree
     - FAIL, as it must: 15 of 16. ``apply_dropped`` fails all three cases: "release took the registers of the APPLY dropped 0.3 ns into its data phase: lo_phase 54afed, expected b4afed", the same at 4.6 ns, and at 8.7 ns (writes on two elements) lo_phase 09cb9b where 0b4b9b was expected
   * - ``signoff run --only lock,design,bench,coverage,mutants`` on c7b4d31
     - PASS: design 14 of 14, bench 16 of 16 (the runs 42 s of CPU time together, over the 40 s aim), ``bench_round_cycles`` 4,758; coverage 99.62% of lines (1,856 of 1,863) and 99.32% of branches (730 of 735); mutants 26 of 30 (86.7%) and 16 of 20 in control (80%)
   * - ``tests/unit/pac_ahb_slave_tb.sv`` on f5ff497 (Verilator 5.046, ``--binary --timing --assert``, the kit's cell models)
     - UNIT PASS: APPLY against a sample reset 4 completed and 36 refused or cut, against an AHB reset 18 and 22, START against an AHB reset 20 and 20

The survivors are those of rtl-8's draw: 3, 13, 20 and 24, and 92, 98, 100 and 108 in control. None is in the changed logic.

What the test does not see
--------------------------

- No release falls between the two deliveries, as the case requires, so what the first APPLY carried is never put in force. Its request leaves at the same edge as the ELEMENT write behind it, where the select gives it the registers from before that write, and a fault there would not show.
- That both APPLYs have crossed rests on the interface's timing bounds and 30 hclk cycles of slack. No STATUS bit shows an arrival.
- The third APPLY's response is not checked, since the interface says only that the transfer is abandoned.
- One hclk phase against ``clk_smp`` and three reset offsets are run. The third case's codes are random, so its ``lo_phase`` differs from one build's seed to another.

Sign-off, with the crossing check and timing on this RTL, is route-21.
