rtl-4: the divider flops' reset held off in test mode
=====================================================

Route-10's sign-off failed the port skew of ``scan_clk`` in the shift mode on two registers, the divider flops::

   fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.91 ns (at most 1.2), u_clocks.u_div2_buf.clk_in_reg/CLK at 1.386, mean 3.296; 2 of 15063 port registers over

The flops are left off the scan chains because they are clocked at the root, but their reset was ``rst_smp_sync_n``, the output of the ``clk_smp`` reset synchronizer's bypass multiplexer. In test mode the multiplexer passes ``rst_smp_n`` straight through, so the port reached both reset pins and sign-off counted the flops as port registers of ``scan_clk``. The clock multiplexers bypass the dividers in test mode, so nothing there needs the flops to be reset.

Change
------

The divider flops now take their reset from ``u_clocks.u_divider_reset``, an ``sg13g2_or2_1`` of the synchronizer's second stage and ``test_mode``. ``pac_reset_sync`` brings that stage out on a new output, ``rst_func_n``, which the other 37 instances leave open. With ``test_mode`` low the gate passes the same synchronized reset as before, so the divider is released on the same edge as the rest of ``clk_smp`` and the behaviour at the ports and registers is unchanged. With ``test_mode`` high the reset pins are held high, and the shift mode's case analysis makes them constant.

The gate takes the stage ahead of the bypass rather than ``rst_smp_sync_n``, so that the flops leave the reset tree that the flow builds on the bypass output. Their clock arrives at the root, about 2.1 ns before that of the synchronizer's register (the specification's insertion budget), which leaves their recovery check the least time in the domain. rtl-3 noted it at +0.01 ns on that tree in gr-4. The gate's 0.15 ns now stands in place of the tree's levels.

``stage2`` in ``pac_reset_sync`` carries a keep attribute. Without it Yosys names the second register after the new output (``u_beam_sum.u_reset.rst_func_n_reg``, for example), while ``flow/place.tcl`` and ``tests/cases/reset_xsim_unreset.txt`` find these registers by name. With it the block's netlist has the same 15,170 register names before and after the change.

The change was checked against four hazards:

.. list-table::
   :header-rows: 1

   * - hazard
     - finding
   * - a glitch on the divided clocks
     - In functional use ``test_mode`` is static and the gate follows the synchronizer's register, which changes only on a ``clk_smp`` edge or when ``rst_smp_n`` is asserted, as before. No path to the flops' clock or data pins is added. In test mode the divider counts on ``scan_clk`` and reaches only the unselected inputs of the ``clk_smp2`` and ``clk_smp4`` multiplexers, whose select is static.
   * - recovery and removal in the functional mode
     - both are timed from ``u_clocks.u_smp_reset.stage2_reg`` through the gate (table below)
   * - unknown values in a four-state simulation of the test mode
     - The divider is never reset in test mode and stays unknown from an unknown start. The kit's ``ihp_mux2`` model gives the selected input whatever the other one holds, and the unit bench in Icarus found no root, ``lo_clk`` or synchronized reset unknown while the divider was.
   * - reset crossings
     - In ``func`` the raw ``rst_smp_n`` still reaches only the synchronizers' registers and the bypass multiplexers' deselected input. The gate lies behind the synchronizer's last stage, and the scheme allows that stage more than one load. The crossings check needs the final netlist and was not run.

Measurement
-----------

The block was synthesized with ``flow/synth.tcl`` (Yosys 0.69) in two clean copies, one of main (49f4a70) and one of the change (42f567d). OpenSTA 3.1.0 read the kit's slow Liberty, the flow's slow copies of the memory views, the netlist and one mode's SDC as a whole, as sign-off reads it. In ``shift`` that holds ``test_mode`` at 1 and leaves ``scan_en`` free. Clocks are ideal and there is no wire load. Each session ran ``report_checks -from [get_ports rst_smp_n] -to`` the two ``RESET_B`` pins with ``-unconstrained`` for both path types, ``-from [all_inputs]`` to the two flops, and ``-to`` the two pins for recovery and removal. The figures are those of ``u_clocks.u_div2_buf.clk_in_reg``, and ``u_clocks.u_div4_buf.clk_in_reg`` gives the same.

.. list-table::
   :header-rows: 1

   * - report
     - before (49f4a70)
     - after (42f567d)
   * - ``shift``, ``rst_smp_n`` to the ``RESET_B`` pins, max
     - recovery against ``scan_clk`` through ``u_clocks.u_smp_reset.u_bypass`` A1, arrival 11.538 ns, slack +26.589 ns
     - no paths found, unconstrained included
   * - ``shift``, ``rst_smp_n`` to the ``RESET_B`` pins, min
     - removal, arrival 1.392 ns, slack +1.959 ns
     - no paths found, unconstrained included
   * - ``shift``, any input to the two flops
     - ``rst_smp_n`` at both reset pins
     - ``scan_clk`` at the clock pins only, through the ``clk_smp`` test multiplexer (unconstrained clock path)
   * - ``shift``, recovery and removal at the ``RESET_B`` pins
     - from ``rst_smp_n``, as above
     - no paths found (the pins are constant)
   * - ``func``, recovery at the ``RESET_B`` pins
     - from ``stage2_reg`` through the bypass multiplexer (1.439 ns into the unbuffered 0.55 pF net), arrival 1.690 ns, recovery time 0.672 ns, slack +2.900 ns
     - from ``stage2_reg`` through ``u_divider_reset`` (0.148 ns), arrival 0.410 ns, recovery time 0.232 ns, slack +4.620 ns
   * - ``func``, removal at the ``RESET_B`` pins
     - arrival 1.529 ns, slack +2.096 ns
     - arrival 0.371 ns, slack +0.512 ns
   * - ``func``, ``rst_smp_n`` or ``test_mode`` to the ``RESET_B`` pins, unconstrained included
     - no paths found
     - no paths found

The functional figures have no tree and no wire. Before the change the bypass multiplexer drives the divider flops together with the other 126 loads of its net, unbuffered (0.55 pF), where a placed run has the flow's reset tree, so the before column is not what placement will see. After the change the net keeps 126 loads and the gate drives the two flops alone. After the tree the synchronizer's register is clocked about 2.1 ns after the divider flops, which takes that much from the recovery slack and adds it to the removal slack, so removal is not the closer check at these pins once clocks are propagated.

The change adds one cell, ``u_clocks.u_divider_reset`` (``sg13g2_or2_1``, 9.07 um\ :sup:`2`). The block's synthesis (``synth_stat.txt``) has 122,092 cells and 2,353,727 um\ :sup:`2` against 121,880 and 2,354,087 um\ :sup:`2` on main, the figures of rtl-3. Without the ABC buffers and the two tie cells that is 61,613 logic cells against 61,533, and 1,174,132 um\ :sup:`2` against 1,175,812 (ties included), with 15,170 registers in both. ABC mapped the unchanged logic differently (``sg13g2_or2_1`` goes from 27 to 36 cells and ``sg13g2_inv_16`` from 27 to none), which accounts for the rest, as rtl-3 also saw.

Checks
------

Every check below ran on 42f567d, the RTL of the measurement, each in its own output folder. The ``_base`` runs ran in a copy of main at 49f4a70.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run --only bench`` (``so_bench_1``)
     - PASS, 11 of 11 items, ``bench_round_cycles`` 4,750; the six runs took 44 s together on the shared machine, over the 40 s aim as in rtl-3's ``so_bench_3``
   * - ``signoff run --only mutants,coverage`` (``so_mc_1``)
     - coverage PASS, lines 99.61% (1,782 of 1,789), branches 99.42% (681 of 685); mutants PASS, 26 of 30 (86.7%) and 16 of 20 in control (80%), the figures of rtl-3. In a copy of main (``so_mc_base``) the other 49 mutants are drawn alike with the same verdicts, among them survivor 14, capture 5's synchronizer without the reset of its second stage. Mutant 29 differs, since the divider's process has new text. Main draws ``u_beam_sum.stage1`` without its reset, caught by ``ahb``, and the change draws the divider without its reset, caught by ``lanes``.
   * - ``signoff run --only design`` (``so_design_1``)
     - PASS, 14 of 14 items, among them the RTL's portable forms and both resets as inputs of the top
   * - ``signoff run --early`` on the synthesized netlist (``so_early_1``)
     - lock, sdc, constrained and exceptions PASS in both modes (55,487 timed endpoints, 2,682 excepted); on main's netlist (``so_early_base``) the same verdicts with 55,489 timed endpoints, the two divider reset pins in ``shift``
   * - ``python3 scripts/reset_xsim.py`` on the synthesized netlist
     - RESET XSIM PASS, 8 of 8 seeds, 88 s; with ``tests/cases/reset_xsim_unreset.txt`` RESET XSIM FAIL, 8 of 8 seeds with 2,370 failed checks each, so the bad input still finds lane 3's ``stage1_reg`` and ``stage2_reg``
   * - ``tests/unit/pac_clocks_tb.sv``, Verilator 5.046 (``--binary --timing --assert``) and Icarus 13.0 (``-g2012``), with the kit's cell models
     - UNIT PASS in both. Icarus counted 25 test-mode samples with the divider unknown and 33 counts checked, Verilator 58 counts. With main's ``pac_clocks.sv`` the bench fails in both (``test mode divider 00 after 00, rst_smp_n 0``), and with the gate fed from ``rst_smp_n`` instead of the synchronizer it fails on the release order

The unit bench is new, since the clock unit had none. It powers up in test mode, checks at every half nanosecond that all four roots and ``lo_clk`` follow ``scan_clk`` and all three synchronized resets follow ``rst_smp_n``, and pulls ``rst_smp_n`` low for four of every seven ``scan_clk`` cycles while the divider must go on counting. It then releases ``rst_smp_n`` in functional mode at five phases and checks each ``clk_smp`` edge after the release: the ``clk_smp`` synchronizer releases at the second, the divider counts from the third with both divided clocks rising there, and the ``clk_smp2`` and ``clk_smp4`` synchronizers release at the fifth and seventh. A second test-mode pass starts from a counting divider. Icarus 13 gives a wrong ``$isunknown`` of a concatenation, so the bench reduces the bits with an XOR first.

Under the flow's own reading of the functional constraints (``read_constraints flow`` in ``flow/setup.tcl``, with ``test_mode`` free and the bypass and clock multiplexer selects held at 0), OpenSTA finds ``test_mode`` reaching the divider reset pins through the gate as an unconstrained path (0.497 ns), since ``test_mode`` has no input delay there, and the recovery check from ``stage2_reg`` as above. Repair leaves unconstrained paths alone. Holding ``u_clocks.u_divider_reset/B`` at 0 beside the other selects would match the sign-off modes, but ``flow/setup.tcl`` was not changed.

Not run: placement, routing and sign-off timing, so the port skew itself was not measured and the next routed run judges it. Also not run, because each needs the final netlist: gatesim, equivalence, the rtl, structure and crossings checks and the scan shift simulation. The ``signoff/pending`` row for clocks stays until a routed run shows the skew met.
