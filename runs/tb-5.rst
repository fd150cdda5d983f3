tb-5: every lane against rst_smp_n in test mode
===============================================

rtl-5 (f77f7e9) changed the RTL text, so ``signoff run --only mutants`` draws a different set on it. In the run on f77f7e9, which is not repeated in this record, mutant 9 of the whole draw survived: ``g_lane[0].u_lane.u_reset.test_mode stuck at 0 at pin S of g_lane[0].u_lane.u_reset.u_bypass`` (``rtl/pac_reset_sync.sv`` line 28). With it, lane 0's reset synchronizer is not bypassed in test mode, so lane 0 leaves reset two ``scan_clk`` edges after ``rst_smp_n`` rises, while every other register leaves it with the port. The bench's only test-mode sequence, in ``ahb``, compared ``pt_out`` against ``rst_smp_n`` and drove no lane, so ``ahb`` now ends that sequence with a release of ``rst_smp_n`` that every lane must follow.

What the specification states
-----------------------------

Modes in doc/specification.rst gives the behaviour: in test mode each reset synchronizer passes ``rst_smp_n`` straight through, so the tester controls the resets, and only the divider flops, which test mode bypasses, are held out of reset. doc/integration.rst says the same for every reset. With ``scan_en`` low every root runs on ``scan_clk``, so a lane must take the input of the first ``scan_clk`` cycle after the release and pass it on 6 cycles later (Latency and arithmetic in doc/interface.rst), with the reset configuration's delay 0 and pair (127, 0).

Two points are open. The direction that a lane carries after ``rst_smp_n`` and before its first marker is not stated anywhere, and the rest of the bench takes those words as either invalid or correct. Frame release in doc/interface.rst ignores markers in the cycles that close at the first and second edges after ``rst_smp_n`` rises, a rule that follows from the synchronizers and is not restated for test mode. The case is therefore written so that neither matters. A port must carry either every valid input from the first cycle on, or no word at all, until the first release, and all eight lanes must do the same, because they share one reset and one reset configuration. The marker falls in cycle 10, which both readings take.

The case
--------

``test_mode_reset_release`` runs in ``ahb`` after the ``pt_out`` sequence, still in test mode with ``scan_en`` low and the AHB bus on ``scan_clk``. The bench's own per-cycle stimulus on ``clk_smp`` is stopped, and every input is driven at the falling edge of ``scan_clk``.

#. ``rst_smp_n`` is held low for four ``scan_clk`` cycles. ``rx_out``, ``tx_out`` and ``lo_phase`` must read zero at each falling edge.
#. ``rst_smp_n`` rises at a falling edge of ``scan_clk``, halfway between two rising edges. Cycle 1 is the one that closes at the next rising edge.
#. In every cycle up to 24 both inputs of every lane take a random word, valid at 80% and always valid in cycle 1, so that lanes differ in data.
#. Outputs of cycles 1 to 6 must be invalid with zero I and Q, since the reset cleared the pipelines.
#. In cycle 7 each port is read in every lane. A port that carries the input of cycle 1 must carry the input of cycle *q* - 6 in each cycle *q* up to the release, rotated by the reset pair, and a port that does not must stay invalid. The set of lanes that carry a direction must be all eight or none, and no lane may carry both directions.
#. A transmit marker in cycle 10 releases every lane at the edge that closes cycle 13. From cycle 14 ``rx_out`` must be invalid, and from cycle 18 ``tx_out`` must carry the input of cycle *q* - 6. Between the two, ``tx_out`` continues the words in flight where the lane already carried transmit, and is otherwise held only to zero data on invalid words.
#. ``lo_phase`` must read 0 in every cycle.

The bench then returns to functional mode through both resets as before.

On the RTL of f77f7e9 every lane carries receive from the first cycle, so ``rx_out`` of all eight lanes shows the input of cycle 1 in cycle 7. Lane 0 without its bypass shows nothing until cycle 9 and so fails twice over, in the comparison among lanes and as a lane that starts to carry words without a marker.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after (88bbc2e, e787358)
   * - ``signoff run --only bench``
     - PASS, 11 of 11 items, 122 s for the check and 38.7 s of simulation for the six runs (``so_bench_0``, on f77f7e9)
     - PASS, 11 of 11 items, 132 s for the check and 36.0 s of simulation (``so_bench_1``)
   * - ``ahb``, simulated length and wall time
     - 10 us, 0.105 s
     - 11 us, 0.114 s
   * - coverage
     - not run on f77f7e9 in this record
     - PASS, lines 99.61% (1,779 of 1,786), branches 99.41% (679 of 683) (``so_mc_1``)
   * - mutants
     - survivors 2, 9, 20 and 25 in the whole draw and 94, 98, 100 and 109 in control, so 26 of 30 and 16 of 20 (the run on f77f7e9)
     - PASS, 27 of 30 (90%) and 16 of 20 in control (80%), mutant 9 caught by ``ahb`` (``so_mc_1``)

The bench times come from the shared machine under other runs' load, so the two figures of simulation differ by load rather than by the case, which adds 1 us to ``ahb`` and 9 ms to its run. The six runs stay under the 40 s aim. The survivors of ``so_mc_1`` are mutants 2, 20 and 25 in the whole draw and 94, 98, 100 and 109 in control, the same as before apart from mutant 9. Its run (``mutants/runs/9.log``) ends::

   BENCH FAIL cycle 1797: rx_out carries the input of the first cycle after rst_smp_n in test mode in lanes 11111110 only
   BENCH FAIL cycle 1812: rx_out[0] in test mode, cycle 9 after rst_smp_n rose: got valid 1 I -240 Q -1, expected valid 0 I 0 Q 0
   ...
   BENCH FAIL cycle 1841: rx_out[0] in test mode, cycle 13 after rst_smp_n rose: got valid 1 I -1 Q -139, expected valid 0 I 0 Q 0
   BENCH FAIL 6 errors in rx_out
   BENCH FAIL 6 errors

The cycle numbers are the bench's count of ``clk_smp`` edges, which keeps running in test mode.

The case was seen to fail on a bad input before the mutants run. A scratch copy of ``rtl/``, not committed, tied the ``test_mode`` input of lane 0's instance low in ``masthead_pac.sv``, which reaches only that lane's reset synchronizer. It was built with the sign-off's Verilator command (Verilator 5.046, compiled at ``-O0``) and ``+test=ahb`` failed with the lines above at seed 1, and with 4 and 6 errors at seeds 2 and 3, while the unchanged RTL passed at all three seeds. A second copy with lane 5's input tied low instead failed at seed 1 on ``lanes 11011111 only`` and on ``rx_out[5]`` in cycles 9 to 11 (4 errors).

Not run
-------

Neither netlist was simulated (gatesim, which repeats ``ahb`` and so this case), and no check after the function group was run. No RTL was changed. Markers in the first two cycles after the release in test mode, the direction that a lane carries before its first marker, ``lo_clk`` and ``scan_out`` in test mode, and a release of ``rst_smp_n`` at any point other than halfway between two ``scan_clk`` edges are not checked. The case covers the lanes only. The beam-sum stages are held to the same release by the ``pt_out`` sequence before it, and the engine, the configuration unit and ``lo_phase``'s register are not compared against it apart from ``lo_phase`` reading 0.
