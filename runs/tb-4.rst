tb-4: an APPLY after a solution in the top-level bench
======================================================

rtl-3 left control mutant 101, ``u_marker.u_config_release.q[6] inverted`` (``rtl/pac_register_copies.sv`` line 14, the marker's copy of the release for element 6's banks), as a survivor of ``signoff run --only mutants,coverage``. The configuration unit's bench catches it by driving APPLY into element 6's banks in the cycle of a release that puts a waiting solution in force. Element 6's release bank then keeps the solution for the following release instead of taking the APPLY. The top-level bench drove no APPLY after a solution at all, so ``rerun`` now ends with one.

The case
--------

``rerun`` ends its second calibration run with the solution pending and the registers locked. A marker (receive frame) releases the solution, and from the marker's cycle on the bench writes ELEMENT0 again and again, about every three ``hclk`` cycles, until a write is accepted. The interface gives the outcome of each write from the time of its address phase against the release edge *t* (Crossings and Requests on one resource in doc/interface.rst). A write decided up to *t + T + 4H* sees SOLUTION_PENDING and must get ERROR, and one from *t + T + 5H* on must get OKAY. A write accepted before the release, or refused after the second bound, fails the run, as does a lock that outlasts 100 writes.

Once a write is accepted, a configuration is written to all 24 element registers and applied. Its delays and pairs are drawn at random, and every element's LO code is moved by 1 to 7 from the solution's, so that each ``lo_phase`` field and each lane shows which configuration is in force. The next marker (receive) must put it in force, and two more (transmit, then receive) keep it. STATUS must show APPLIED and no SOLUTION_PENDING after the applying release and after the APPLY's release, and APPLY_PENDING must clear.

The settings in force are compared in every ``clk_smp`` cycle, as elsewhere in the bench: ``rx_out`` and ``tx_out`` of all eight lanes against the delay and pair of the frame's direction under the specification's rotation, and ``lo_phase`` against the codes. The solution is the one that the bench read from the registers and compared with the reference model (codes and delays exact, pairs within 3 LSB). After the applying release only its receive settings and codes are seen, because the APPLY takes the next release. The workload's wavefront check covers a solution's transmit settings.

In ``so_bench_1`` the first write fell before the release edge, the second 22.32 ns after it was refused, and the third was accepted::

   note: ELEMENT0 write accepted 52.32 ns after the applying release, at attempt 3
   BENCH PASS

The two bounds are 45.43 ns and 55.43 ns after the release edge, so the accepted write fell between them, where either outcome is allowed.

Why mutant 101 survives
-----------------------

The specification leaves no room for the sequence that the mutant needs. An APPLY can reach element 6's banks in the cycle of a release that applies a solution, or at all while a solution waits, only if APPLY is accepted while SOLUTION_PENDING is set. The interface refuses it with ERROR while the engine is ARMED, RUNNING, SOLVING or SOLUTION_PENDING (Transfers), and those states follow one another on the same sample edge, so the lock holds from the accepting edge of START until SOLUTION_PENDING reads 0 after the applying release (Registers). A decision sees the release from *t + T + 5H* at the earliest, and an accepted APPLY is taken by a release from *A + H + 5T* on (Crossings). START and APPLY in one write are refused together while the solution is pending. Were it reached, the specification would decide it: a release puts the solution in force before the next bank (Configuration in doc/specification.rst), and a command that arrives too late for a release waits for a later one (Crossings). No input sequence at the block's pins reaches it, so the case is not open but unreachable.

Read against the RTL at the mutant's site, the inverted copy changes element 6's release bank only when an APPLY reaches the banks while a solution is pending or in the cycle that applies it. With an APPLY alone, a solution alone, APPLY and START taken by the release that begins a run, and releases while the run blocks the banks, the bank takes the same values. The mutant is therefore equivalent at the ports as long as the lock holds as specified. Sign-off's proof did not settle it (``proofs/proof101.log`` in ``so_mc_1`` is empty under its command's 20 s CPU limit), so it stays a survivor. The new case runs with it on and passes (``mutants/runs/101.log`` in ``so_mc_1``, the same note and BENCH PASS as above).

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after (32fbf31)
   * - ``signoff run --only bench``
     - PASS, 11 of 11 items, 40.7 s of simulation for the six runs (``so_bench_0``, on 49f4a70)
     - PASS, 11 of 11 items, 34.8 s (``so_bench_1``)
   * - ``rerun``, simulated length
     - 519,029 ``clk_smp`` cycles
     - 519,253 cycles
   * - coverage
     - PASS, lines 99.61% (1,782 of 1,789), branches 99.42% (681 of 685) (rtl-3's ``so_mc_3``, same RTL and bench)
     - PASS, the same figures (``so_mc_1``)
   * - mutants
     - PASS, 26 of 30, 16 of 20 in control, mutant 101 survives (rtl-3's ``so_mc_3``)
     - PASS, 26 of 30 (86.7%), 16 of 20 in control (80%), mutant 101 survives (``so_mc_1``)

The two bench times come from the shared machine under other runs' load. The simulated work grew by 224 ``clk_smp`` cycles in ``rerun`` and is unchanged elsewhere, so the bench stays near its 36 s of route-10 and under the 40 s aim. The survivors of ``so_mc_1`` are mutants 2, 14, 19 and 25 in the whole draw and 94, 98, 100 and 101 in control.

The new checks were seen to fail once on a bad input. A scratch copy of the bench, not committed, expected element 6 to keep the solution at the APPLY's release (the mutant's behaviour in the unit bench), refused writes from the release edge on, and accepted ones up to *t + T + 60* ns. It was built with the sign-off's Verilator command (Verilator 5.046, compiled at ``-O0``) with the copy in place of ``tb/masthead_pac_tb.sv``, and ``+test=rerun`` gave::

   BENCH FAIL cycle 518802: ELEMENT0 write refused 22.32 ns after the release that ends SOLUTION_PENDING
   BENCH FAIL cycle 518806: ELEMENT0 write accepted 52.32 ns after the release that ends SOLUTION_PENDING
   BENCH FAIL cycle 518915: lo_phase 03b069, expected 17b069
   BENCH FAIL cycle 518918: rx_out[6]: got I 48 Q -117, expected I -36 Q 209 from the input of cycle 518909
   ...
   BENCH FAIL 224 errors in rx_out
   BENCH FAIL 92 errors in tx_out
   BENCH FAIL 339 errors in lo_phase
   BENCH FAIL 657 errors

doc/specification.rst (Verification plan) lists the case, and the bench column of doc/interface.rst now gives the write against the release that ends SOLUTION_PENDING as partly checked.

Not run: gatesim on either netlist, which repeats ``rerun`` and so the new bounds check, and every check after the function group. No RTL was changed. The APPLY race is one event a run, so it samples the decision bounds at three write times only, and an APPLY written to CTRL against the release is not driven.
