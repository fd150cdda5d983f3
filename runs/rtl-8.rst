rtl-8: calibration and reset-crossing mends
===========================================

Six defects of 5959947's RTL, and the change of 2f6d21c that mends them. The bench tests of c9ef838 and 302164a show the first four, and the crossing check's listing with the reset loads below shows the last two.

Causes and changes
------------------

An empty correlation (a receiver that delivers only zero or only invalid samples) got quality 4095, because the peak search saturated when the peak's magnitude, 0, was at least the sum of the others, also 0. The silent receiver's 28 links were then used with the angle of a zero vector, and the working elements ended 9.5 to 19.5 degrees apart. The peak search now gives quality 0 to a zero peak, and the solver uses a link only when its quality is above 0 and at least SOLVE.THRESHOLD.

A tone without a used link at an element, or at element 0, added a phasor of angle 0 to the element's sum, and gave a slope correction of 0 when it was tone 0 or tone 3. The solver's angle and slope ring entries now carry a valid bit, so that unit(0) adds no term. An element keeps its pair on a side whose angle has no term, its code when that side is the receive side, and its delay on a side whose part has no link pair, and that part stays out of the maximum.

STATUS read ARMED and RUNNING together for about one hclk cycle when the run began within two hclk cycles of START's arrival, because the slave's own ``start_sent`` cleared one hclk edge after the status view showed RUNNING. ARMED is now masked by RUNNING and SOLVING.

The round length depended on the lane count, since the peak search scans (LAG_LANES + 1) / 2 pairs of lags a buffer and the round ended at the last result write. The search now waits 5 - PAIRS clk_smp4 cycles after its scan, so every count from 6 to 10 writes on the ten-lane schedule.

The hclk copy of ``rst_smp_n`` was asserted at once and cleared ``ready``, the status view, ``solution_arrived`` and ``start_sent`` between hclk edges, and these fed the D inputs of the AHB response, command and copy flops that only ``ahb_hresetn`` resets. ``ahb_hresetn`` cleared the element registers at the edge that could load ``apply_snapshot`` under a gate whose enable it cleared as well. Only the crossings' request registers now take the sample reset at once (``u_smp_reset_hclk``). The acknowledge synchronizers, the status view and the command and copy logic take an hclk-sampled copy (``u_smp_reset_fabric``, ``pac_reset_sync`` with its assertion on the clock), and the register file and command logic see the AHB reset's assertion on an hclk edge (``u_ahb_reset_step``, ``pac_reset_step``). A START or APPLY whose accepting edge sees the reset is dropped. The solver's solution and excluded-link rings take no reset, so a copy met by the sample reset is whole.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run --only bench`` with 302164a's bench on 5959947's RTL, in a scratch worktree
     - FAIL, as it must: 10 of 15. ``resets`` (an idle receiver's result word reads quality 4095), ``silent`` (STATUS.EXCLUDED 0 where the model has 14 links), ``fade`` (element 2's transmit pair (127, 0) where the model has (120, -42)), ``start_marker`` (STATUS 06000083 at R + T + 44.89 ns) and ``round_length`` (4,744 cycles with 6 lanes, not 4,752)
   * - ``signoff run --only design,bench`` on c9ef838
     - PASS: design 14 of 14, bench 15 of 15 (the runs 43 s of CPU time together), ``bench_round_cycles`` 4,758
   * - ``make bench-lanes`` on c9ef838
     - PASS at 8 and 10 lag lanes: 4,752 cycles at offset 63 and 4,688 at offset 0 with 10 lanes, as the bench has with 6
   * - ``signoff run --only coverage,mutants`` on c9ef838
     - coverage PASS (99.62% of lines, 99.32% of branches). Mutants FAIL, 25 of 30 (83.3%, at least 85) and 16 of 20 in control. Survivor 25 (the APPLY copies' ``!request_taken`` inverted) moves the copies' pulse one cycle late. The bench's APPLY-against-release sweep met the release at 5 cycles before to 8 after the APPLY's arrival but never at 1 after, where only the copies decide (a probe build printed both cycles)
   * - ``signoff run --only bench,mutants`` on 302164a (the sweep in three phases of hclk against clk_smp, 42 releases)
     - PASS: bench 15 of 15, mutants 26 of 30 (86.7%) and 16 of 20 in control. With survivor 25 applied to the RTL and assertions off, ``lanes`` fails three times with "APPLY taken, yet the release 5 (or 6) cycles after it kept the old configuration"
   * - ``tests/unit/pac_beam_sum_tb.sv`` on 2f6d21c (Verilator)
     - UNIT PASS, 6 resets, with pt_out checked exactly from the port cycle that closes at the fifth clk_smp edge after each ``rst_smp_n``

Survivors of 302164a's draw: 3 (``solve_settings`` never reset), 13 (``g_capture[1]``'s ``read_issued`` stuck at 1), 20 (the CORDIC's ``step == 0``) and 24 (a capture SRAM model's ``write`` stuck at 0 in ``!write``); in control 92, 98, 100 and 108. None is in the changed logic.

Crossing listings
-----------------

``signoff run --only crossings`` on the synthesized netlists of 5959947 and 2f6d21c (their floorplan databases, through a copy of the configuration that names floorplan.odb) passes 8 of 8 on both. The listing gains one row, and loses none:

::

   func  rst_smp_n  asynchronous  u_smp_reset_fabric.stage1_reg  hclk  reset/rst_smp_n

``scripts/reset_fanin.tcl`` on the same databases counts the reset pins on each reset net, through buffers and inverters, and names the reset of every register in the fan-in of the response, command and copy registers (their D pins and their clock gates' enables, through logic alone):

.. list-table::
   :header-rows: 1

   * - reset net or registers
     - 5959947
     - 2f6d21c
   * - reset pins on the ``ahb_hresetn`` port
     - 644
     - 54
   * - on ``u_ahb_reset_step`` (``ahb_hresetn_step``)
     - not present
     - 470
   * - on ``u_smp_reset_hclk`` (``rst_smp_hclk_n``)
     - 81
     - 22
   * - on ``u_smp_reset_fabric`` (``rst_smp_fabric_n``)
     - not present
     - 65
   * - fan-in of ``ahb_hreadyout`` and ``ahb_hresp``
     - 9 on the ``ahb_hresetn`` port, 11 on ``rst_smp_hclk_n``, 1 each on the clk_smp2 and clk_smp4 resets
     - 6 on the ``ahb_hresetn`` port, 3 on ``ahb_hresetn_step``, 12 on ``rst_smp_fabric_n``, 3 without reset
   * - fan-in of ``read_waiting``
     - 9 on the port, 11 on ``rst_smp_hclk_n``
     - 6 on the port, 3 on the step, 12 on ``rst_smp_fabric_n``, 1 without reset
   * - fan-in of ``read_issued``
     - 3 on the port, 5 on ``rst_smp_hclk_n``
     - 3 on the port, 5 on ``rst_smp_fabric_n``
   * - fan-in of ``control_waiting``
     - 7 on the port, 7 on ``rst_smp_hclk_n``
     - 1 on the port, 3 on the step, 8 on ``rst_smp_fabric_n``, 1 without reset
   * - fan-in of ``start_queued`` and ``apply_queued``
     - 3 on the port, 11 on ``rst_smp_hclk_n``
     - 6 on ``rst_smp_fabric_n``, 1 without reset
   * - fan-in of the 344 element registers (``element_cfg``)
     - 7 on the port, 2 on ``rst_smp_hclk_n``, the 344 solution ring registers on the solver's clk_smp4 reset
     - 7 on the step, 3 on ``rst_smp_fabric_n``, the 344 solution ring registers without reset
   * - fan-in of the 344 ``apply_snapshot`` registers
     - 347 on the port, 7 on ``rst_smp_hclk_n``
     - 347 on the step, 8 on ``rst_smp_fabric_n``

On 2f6d21c no register on ``rst_smp_hclk_n`` or on the solver's reset feeds these registers, and the snapshot's data and gate come from registers on the stepped AHB reset. The 22 registers left on ``rst_smp_hclk_n`` are the three request-level registers of the command and memory-read crossings and the 19 that hold a read request's buffer, word and address (``cap_buffer``, ``cap_word``, ``res_address``). The 54 on the ``ahb_hresetn`` port are the slave's read data and response registers, besides the step's own register, its bypass multiplexer and one gate (the OR named below).

Misses and weaknesses
---------------------

* An ``ahb_hresetn`` asserted again within one hclk cycle of its release reaches the register file through the OR of the raw and stepped resets without a step.
* An APPLY that is dropped behind another APPLY has already replaced the earlier one's snapshot.
* ``settings_reset_held`` drives 120 reset pins with no designed tree.
* A non-empty sum whose terms cancel exactly is taken as no phasor, where the model takes its angle. No bench case reaches it.
* ``tests/unit/pac_engine_tb.sv`` does not build, because the engine has no ``lane_solve_done`` port.
* The bench's runs take 43 s of CPU time, over the 40 s that keeps gatesim and mutants short.
