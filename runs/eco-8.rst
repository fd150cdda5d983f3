eco-8: hold delay cells on the re-read extraction, and resizing on the routed database
======================================================================================

Tests of the flow changes in 4624058, 8125e7a, 80e6a63, 8800e69 and dcc2cfc, on route-16's databases (b18a23a) copied into a
scratch build folder, four to six threads each. Figures are from these tests unless named as
route-16's sign-off; route-17
is the run of the changes through the whole flow and sign-off.

The ECO's hold sessions
-----------------------

route-16 signed off one hold miss, ``u_engine.u_sequencer.run_settings[113]`` into
``u_engine.solve_settings[113]`` (-0.043 ns in func at the fast corner), which the ECO's hold
session reads as met once its repair has changed the start register's Q net and times that net on
its placement estimate (eco-7). The session now reads the extraction again after
``repair_timing -hold`` and puts an ``sg13g2_dlygate4sd3_1`` in front of each endpoint still under
the margin of 0.03 ns, where setup at the loaded corners has 2 ns of room.

The hold session of 4624058 on route-16's ``eco_setup.odb`` (fast corner, four threads):

* ``repair_timing -hold`` found 725 endpoints under the margin (worst -0.209 ns, ``sw_cfg[247]_reg/SCD``), inserted 6 hold buffers and ended at +0.031 ns in the session, as route-16's session did.
* On the extraction read again, 3 endpoints were under the margin, and each got a delay cell (``eco_hold_delay_cells.txt``):

  .. list-table::
     :header-rows: 1

     * - endpoint
       - hold (ns)
       - setup at the fast corner (ns)
     * - ``u_engine.solve_settings[113]_reg/D``
       - -0.033
       - 4.469
     * - ``solution_cfg[99]_reg/SCD``
       - +0.023
       - 20.796
     * - ``solution_cfg[40]_reg/SCD``
       - +0.030
       - 20.784

* The legalization moved cells by 92.6 um at most, as route-16's hold session did (92.6 um).

The first two versions of the step stopped: one with an assertion in ``sta::Properties::getProperty`` and one with signal 11. Both read a path object after a later ``find_timing_paths`` or ``insert_buffer`` had ended it. The step now reads every endpoint's name and slack before it searches again, and inserts only after that.

The extraction in the ECO's route session (not kept)
----------------------------------------------------

The route session was run on route-16's ``eco_hold_shift.odb`` up to its resizing, with the
extraction's SPEF read over the placement estimate so that only the nets that the earlier sessions
made kept their estimate. It read -1.57 ns before the repairs (-1.33 ns on the estimate in
route-16) and -0.29 ns after them (-0.20 ns). ``repair_design`` found 59 capacitance and 15 slew
violations, but resized 10 cells and inserted 5 buffers, and five memory ``A_DOUT`` pins
(70 fF against 64) and ``solution_cfg[233]_reg/Q`` (0.30 pF) stayed where they were: the repair
builds its buffer trees from its own wire estimate, not from the annotated wires. The session then
routes every signal net again, so what it reads of route.odb's wires does not hold for sign-off's.
The change was not kept.

Resizing on the routed database: the size stage
-----------------------------------------------

On route-16's ``eco.odb`` the stage's extraction (the platform's rules, scaled by 1.12 for the slow
corner as the ECO does) read the worst setup slack at -0.182 ns and ``solution_cfg[233]_reg/Q`` at
303.5 fF against 300 fF: the figures that sign-off gave route-16.

Three things stopped the first versions:

* ``repair_timing`` stopped with signal 11 in ``grt::GlobalRouter::addDirtyNet``, called from the
  global router's database callback on ``dbInst::swapMaster``, on the first resize. It did so
  with and without the extraction in the session (tests A and I), and not with
  ``global_route -start_incremental`` ahead of the resizing (test B: 19 cells resized, -0.182 to
  -0.057 ns at ``-repair_tns 20``). The ECO's setup session resizes on route.odb without it; what
  sets the callback on eco.odb has not been found. The stage opens the incremental mode and never
  closes it, so that no guide changes.
* The router, run after ``extract_parasitics`` in the same session, stopped at its first
  iteration with DRT-1010 (non-orthogonal wire) on 58 nets at memory pins and ports
  (``tx_out_q[8]`` at x = 0.48 um, ``net16`` at a memory pin edge, y = 403.27 um), the nets and
  places of eco-7's stopped hold repair. With the same resizing and the extraction's SPEF read
  from a file instead (test L), the router ran clean. The extraction therefore rewrites those wires
  in the session's database, and the stage extracts only in sessions that neither route nor write
  the database.
* ``check_antennas`` ahead of the resizing was suspected and moved to a session of its own; it was
  not the cause, and stays there.

Test L (eco.odb, six threads): ``repair_timing`` sizing only, ``-repair_tns 100``, resized 29 cells
(-0.182 to -0.036 ns in the session); the legalization moved cells by 47.8 um at most; the router,
keeping every other wire, went from 408 violations to 47, 36 and 0 in four iterations. On a new
extraction of the result, in a session of its own:

.. list-table::
   :header-rows: 1

   * - reading
     - route-16's eco.odb
     - after test L
   * - worst setup slack, slow corner
     - -0.182 ns
     - -0.044 ns (TNS -0.072 ns)
   * - endpoints under 0
     - 42 (sign-off)
     - 2: element 1's release gate (-0.04 ns) and ``g_lane[5].u_lane.cfg[16]`` (-0.03 ns)
   * - capacitance misses
     - 1 (303.5 fF)
     - 1 (303.5 fF; test L did not upsize drivers)
   * - nets over the antenna ratio
     - 4
     - 4
   * - worst hold slack, fast corner
     - -0.043 ns (sign-off)
     - -0.043 ns (the same endpoint; this database has no delay cell)

The stage as committed (80e6a63's flow/size.tcl; its resize session was run with 8125e7a's, which
differs only in the sessions around it) on the same eco.odb, four threads:

* Drivers at 90% of their capacitance limit or more, from the extraction: ``solution_cfg[233]_reg/Q``
  (303.5 fF of 300), ``solution_cfg[191]_reg/Q`` (292.7), ``g_lane[4].u_lane.cfg[17]_reg/Q`` (281.9),
  ``solution_cfg[205]_reg/Q`` (280.8) and ``_172668_/X`` (277.3 fF) took the next drive strength.
  ``u_engine.g_capture[1].u_capture.u_buffer.u_macro/A_DOUT[7]`` (58.3 fF of 64) is a memory pin
  and was left.
* Gates on nets over the antenna ratio: ``_189682_/B1`` (1.50 times the ratio, ``net13299``) went
  from sg13g2_a21oi_1 to _2 and ``_189675_/A`` (1.76 times, ``net7452``) from sg13g2_nor2b_1 to _2,
  each with twice the gate area. ``_163751_/A0`` (sg13g2_mux2_1, ``cap_data[29]``, 1.68 times) and
  ``pt_out[113]_reg/D`` (sg13g2_sdfrbpq_2, ``u_beam_sum.stage1[113]``, 3.44 times) have no size
  with more gate area on that pin, and were left.
* ``repair_timing`` resized 29 cells (-0.182 to -0.036 ns in the session); 33 cells were resized
  in all, and the legalization moved them by 74.2 um at most.
* The router went from 648 violations to 86, 58 and 0 in four iterations.

.. list-table::
   :header-rows: 1

   * - reading (``size.txt``)
     - before
     - after
   * - worst setup slack, slow corner
     - -0.182 ns
     - -0.044 ns (TNS -0.071 ns)
   * - pins over their capacitance or slew limit
     - 1
     - 0
   * - nets over the antenna ratio
     - 4
     - 2
   * - worst hold slack, fast corner
     - -0.043 ns
     - -0.043 ns (the endpoint that the hold sessions' delay cell now takes)
   * - router violations
     -
     - 0: kept

With pin swaps and a setup margin of 0.05 ns in ``repair_timing`` as well (the same stage, six
threads), the session read -0.014 ns after resizing 31 cells and swapping 18 pins, and the router
ended clean (799, 80, 49, 0), but the extraction of the result read -0.118 ns (TNS -0.222 ns) with
3 antenna nets. Pin swaps and the margin were left out.

Antenna buffers and a second round
----------------------------------

The stage of 8800e69 buffers a gate over the ratio whose cell has no size with more gate area on
that pin: the smallest of sg13g2_buf_2 to _16 whose input has 1.1 times the gate area that the
ratio needs stands at the gate's pin and takes the long wire, the split net loses its wires, and
the global router's incremental mode is closed after the legalization so that both nets get new
guides. On the same eco.odb (six threads) ``cap_data[29]`` at ``_163751_/A0`` took an
sg13g2_buf_8 and ``u_beam_sum.stage1[113]`` at ``pt_out[113]_reg/D`` an sg13g2_buf_16, the router
ended clean (820, 93, 70, 0 violations), and neither net broke the rule afterwards. Two other nets
did: ``_081090_`` at ``_169069_/B`` (sg13g2_nand3_1, 2.76 times) and ``solution_cfg[205]`` at
``solution_cfg[162]_reg/D`` (1.51 times), the Q net of a register that the stage had upsized for
capacitance (8800e69's message names an sg13g2_inv_1 on that net; the pin over the ratio is the
register's D). The result read -0.039 ns of setup (TNS -0.074 ns), no capacitance miss and hold
at -0.042 ns.

The stage of dcc2cfc runs the antenna step a second time on what the route leaves, kept only if
the router ends it clean. On the same eco.odb the first round gave the same result as above, and
the second buffered both gates (sg13g2_buf_16 and _8); the router ended clean (79, 6, 5, 0) and no
net broke the ratio:

.. list-table::
   :header-rows: 1

   * - reading (``size.txt``, dcc2cfc's stage)
     - before
     - after
   * - worst setup slack, slow corner
     - -0.182 ns
     - -0.039 ns
   * - pins over their capacitance or slew limit
     - 1
     - 0
   * - nets over the antenna ratio
     - 4
     - 0
   * - worst hold slack, fast corner
     - -0.043 ns
     - -0.042 ns

Drivers over the limit only, on route-17's ECO database
-------------------------------------------------------

In route-17 the stage (dcc2cfc) upsized five drivers at 90% of their capacitance limit or more,
among them ``u_ahb.element_cfg[66]_reg`` (272 fF, 91%), whose faster Q then missed hold into
``u_ahb.u_registers.apply_snapshot[149]_reg/SCD`` by -0.057 ns at the fast corner, and the stage
kept eco.odb (runs/route-17.rst). The stage of 72a7123 upsizes only drivers over their limit. Run
on a copy of route-17's eco.odb with route-17's before and before_hold figures (four threads,
beside route-17's sign-off), it upsized ``g_lane[4].u_lane.cfg[18]_reg`` (331.7 fF), buffered the
antenna net at its two capture stage gates (sg13g2_buf_16 and _8), and ``repair_timing`` resized 18
cells; the router ended clean (60, 38, 0) with no net over the antenna ratio, so no second round
ran:

.. list-table::
   :header-rows: 1

   * - reading (``size.txt``, 72a7123's stage)
     - before
     - after
   * - worst setup slack, slow corner
     - -0.412 ns
     - -0.366 ns
   * - pins over their capacitance or slew limit
     - 1
     - 0
   * - nets over the antenna ratio
     - 1
     - 0
   * - worst hold slack, fast corner
     - +0.011 ns
     - +0.011 ns: kept

Route-17's sign-off found a func hold miss from ``scan_in[1]`` (-0.019 ns) and a shift removal miss
from ``rst_smp_n`` (-0.026 ns) that this reading, in the flow's constraints, does not show.

What is left
------------

* The two remaining setup endpoints of test L are the clk_smp reset into element 1's release gate,
  a clock gate clocked 1.03 ns before the launching register (route-16), which resizing does not
  close, and ``g_lane[5].u_lane.cfg[16]``.
* A net that the second round's route breaks again would be left; no third round is run.
* Hold at the fast corner is read in the flow's constraints, with ``scan_en`` free, and not in
  sign-off's two modes one at a time.
* Why the global router's callback stops the resizer on eco.odb and not on route.odb has not been
  found.
