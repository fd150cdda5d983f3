Integration notes
=================

``masthead_pac`` is the phase-alignment calibrator of an eight-element phased-array transceiver, delivered as one hard block in IHP SG13G2. The block is 2,328.00 x 1,561.14 um and contains nine SRAM macros and 81,491 placed standard cells (fillers apart). It has one supply pair, VDD and VSS, at 1.2 V nominal. Its signal pins are on the four edges of the outline and its supply pins on TopMetal1.

Every figure in this note comes from route-10, the clean-checkout ``make signoff`` of commit 874e967 (``runs/route-10.rst``), unless another source is named. The block is not signed off, and the last section lists what is still open.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/masthead_pac/views``, written by ``make views``
   * - GDS, copied from the finish stage
     - ``masthead_pac.gds``
   * - LEF abstract
     - ``masthead_pac.lef``
   * - Liberty, slow and fast corners, one OpenROAD session for each
     - ``masthead_pac_slow.lib``, ``masthead_pac_fast.lib``
   * - netlist, fill and decap cells included
     - ``masthead_pac.v``
   * - SPEF, slow and fast corners
     - ``masthead_pac.slow.spef``, ``masthead_pac.fast.spef``
   * - SDC for ``func`` and ``shift``
     - ``masthead_pac.func.sdc``, ``masthead_pac.shift.sdc``
   * - clock pairs: worst setup and hold slack and crossing skew for each launch and capture clock, both corners, ``func`` (``clk_smp``, ``clk_smp2``, ``clk_smp4``, ``lo_clk``, ``hclk``) and ``shift`` (``scan_clk``)
     - ``masthead_pac.clock_pairs.txt``
   * - manifest: each file, the commit of the checkout and the run that made them
     - ``manifest.txt``

The Liberty views and the SDC views are written without the SDC's input driver (views-2), so the top's own driver is counted once. Release 1.0's views are route-10's, written before this change, and count an ``sg13g2_buf_4`` into every input arc and into the input driver of both SDC views (views-2 found 57 ps of clock to output on ``clk_smp`` and 111 ps on ``hclk`` from it on route-9's database).

Pins
----

The element lanes run from west to east, so the converter ports are on the west edge and the beamformer ports on the east edge, each level with its own element's band. The beam-sum bus crosses the block from south to north in the central channel. Configuration, frame and test ports are on the north edge. Positions below were read from route-10's final database and count from the south-west corner of the outline.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - position (um)
   * - west
     - ``rx_in_*``, ``tx_out_*`` and ``lo_phase`` bits of each element
     - Metal3, ``tx_out_q[9]`` and ``tx_out_valid[0]`` on Metal5
     - the element's band, below
   * - west
     - ``rst_smp_n``, ``clk_smp`` and ``lo_clk``, south to north
     - Metal3
     - y 778 to 780
   * - east
     - ``tx_in_*`` and ``rx_out_*`` bits of each element
     - Metal3
     - the element's band, below
   * - south
     - ``pt_in[191:0]``
     - Metal2, five bits on Metal4
     - x 1,075 to 1,253
   * - north
     - ``pt_out[191:0]``
     - Metal2, five bits on Metal4
     - x 1,075 to 1,253
   * - north
     - ``frame_marker``, ``frame_tx``
     - Metal2
     - x 1,057 to 1,059
   * - north
     - ``hclk`` and ``ahb_*``
     - Metal2
     - x 912 to 1,004
   * - north
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - Metal2
     - x 260 to 269
   * - north
     - ``scan_out[7:0]``
     - Metal2
     - x 50 to 57

.. list-table::
   :header-rows: 1

   * - element
     - pins on the west and east edges, y (um)
   * - 0
     - 20 to 56
   * - 1
     - 67 to 104
   * - 2
     - 461 to 498
   * - 3
     - 517 to 554
   * - 4
     - 574 to 611
   * - 5
     - 630 to 667
   * - 6
     - 1,010 to 1,047
   * - 7
     - 1,057 to 1,094

Pin shapes are 0.2 um wide and 0.72 um deep. ``pt_in`` and ``pt_out`` occupy the same 179 um of their edges, but not in the same bit order (only 2 of the 192 bits line up). Two blocks stacked in a beam-sum column therefore cannot abut pin to pin, and the chip has to route between them. The LEF abstract gives the place of every pin.

Power and keep-outs
-------------------

VDD is 30 and VSS 31 vertical TopMetal1 straps, 2.2 um wide and running the full height of the block. VSS straps are centred at x = 23.68 + 75.6 *n* um and VDD straps at x = 61.48 + 75.6 *n* um (*n* from 0 to 30 for VSS and 0 to 29 for VDD), so the two nets alternate every 37.8 um. The chip connects its grid to them from TopMetal2 through TopVia2, with straps running west to east across them. The block contains no TopVia2 and no TopMetal2.

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so chip wiring crosses the block on TopMetal2 only. The GDS carries TopMetal1 fill over 29.7% of the block's area, which the abstract does not show, and no shape on TopMetal2 or TopVia2 (measured with KLayout on route-10's ``final.gds``). The TopMetal2 density over the block is therefore the chip's own, and the chip's TopMetal2 fill must bring it within TM2.c and TM2.d.

The chip's TopMetal2 over the block must meet the kit's rules below, from *SG13G2 Layout Rules*, Rev. 0.4, of the IHP SG13G2 open source PDK.

.. list-table::
   :header-rows: 1

   * - rule
     - value
     - section
   * - TopMetal2 width (TM2.a)
     - at least 2.0 um
     - 5.25 TopMetal2
   * - TopMetal2 space (TM2.b)
     - at least 2.0 um
     - 5.25 TopMetal2
   * - TopMetal2 space where one line is wider than 5.0 um and the parallel run is longer than 50 um (TM2.bR)
     - at least 5.0 um
     - 5.25 TopMetal2
   * - global TopMetal2 density (TM2.c, TM2.d)
     - 25% to 70%
     - 5.25 TopMetal2
   * - TopMetal2:filler space to TopMetal2 (TM2Fil.c)
     - at least 3.0 um
     - 5.26 TopMetal2:filler
   * - TopVia2 size, space (TV2.a, TV2.b)
     - 0.9 um square, at least 1.06 um apart
     - 5.24 TopVia2
   * - TopMetal1 and TopMetal2 enclosure of TopVia2 (TV2.c, TV2.d)
     - at least 0.5 um
     - 5.24 TopVia2
   * - metal width without a slit (Slt.c)
     - at most 30 um
     - 7.3 Metal Slits

Straps that cross the block run side by side for far more than 50 um, so TM2.bR applies wherever one of two neighbours is wider than 5.0 um. With 0.5 um of enclosure on each side, a 2.2 um TopMetal1 strap takes exactly one column of TopVia2 at each crossing.

Static IR drop is 0.33% on VDD (3.97 mV) and 0.16% on VSS (1.93 mV), against a limit of 3% of the supply, at 96.14 mW on the bench workload at the typical corner (``signoff run`` in route-10, its ``ir`` and ``power`` checks). The analysis holds every TopMetal1 pin shape at the ideal supply. The drop in the chip's TopMetal2 grid and its TopVia2 therefore comes on top of these figures and must be shared out at chip level.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - relation
   * - ``clk_smp``
     - west, input
     - 184.32 MHz (5.42535 ns)
     - divided by 2 and 4 on the block (``clk_smp2``, ``clk_smp4``)
   * - ``lo_clk``
     - west, output
     - 46.08 MHz
     - ``clk_smp4`` forwarded, rising with every fourth rising edge of ``clk_smp``
   * - ``hclk``
     - north, input
     - 100 MHz
     - asynchronous to ``clk_smp``
   * - ``scan_clk``
     - north, input
     - 25 MHz
     - drives all four clock roots while ``test_mode`` is high

``hclk`` is asynchronous to the sample clocks. Every crossing passes through a synchronizer or a qualified handshake inside the block and is bounded there by a maximum delay of one period of the receiving clock. The chip therefore declares ``hclk`` and ``clk_smp`` asynchronous and times no path between them through the block.

The port budgets count from the mean clock arrival at the block's registers, not from the clock pin. A chip budget written against the SDC therefore takes the mean below as the latency of the block's clock pin. Port skew is the largest distance of a port register's clock arrival from that mean. The figures are from ``signoff run`` in route-10, on its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival, slow (ns)
     - typical (ns)
     - fast (ns)
     - port skew, slow (ns)
   * - ``clk_smp``
     - 2.55
     - 1.64
     - 1.12
     - 0.39 (limit 0.5)
   * - ``clk_smp2``
     - 2.89
     - 1.83
     - 1.22
     - 0.37 (limit 0.5)
   * - ``clk_smp4``
     - 3.09
     - 2.00
     - 1.36
     - 0.49 (limit 0.65)
   * - ``hclk``
     - 2.17
     - 1.40
     - 0.95
     - 0.43 (limit 0.5)
   * - ``scan_clk``, shift mode
     - 3.30
     - 2.06
     - 1.35
     - 1.91 (limit 1.2)

The latest registers are reached at 3.51 ns on ``clk_smp``, 3.50 ns on ``clk_smp2`` and 3.54 ns on ``clk_smp4`` at the slow corner, over the specification's targets of 2.7 and 3.0 ns (``scripts/clock_report.sh`` on route-10's final database with sign-off's extracted parasitics, run beside the ``make signoff`` rather than read from its log).

``lo_clk`` leaves the block 3.23 ns after the ``clk_smp`` edge at its pin at the slow corner and 1.49 ns after it at the fast corner. ``lo_phase`` is launched on ``clk_smp4`` and changes between 2.0 ns (fast) and 5.3 ns (slow) after the rising edge of ``lo_clk`` at the pins. The LO dividers must capture it on the next rising edge of ``lo_clk``, 21.70 ns later. These are late arrivals with the 5% derate, from an OpenROAD session on route-8's final database with its slow and fast SPEF views, and were not measured again in route-10. The clock-pair report of route-10's views gives ``lo_phase`` a setup slack of 10.09 ns (slow) and 10.77 ns (fast) and a hold slack of 0.38 ns (slow) and 0.12 ns (fast) against its port budget at the ``lo_clk`` pin.

The Liberty views are models of the ``func`` mode, one for the slow corner (1.08 V, 125 °C) and one for the fast corner (1.32 V, -40 °C), each written in a session with only its own corner loaded. Their arcs include the clock insertion, so a chip timed with them sets no latency on the block's clock pins. They have no arc from ``clk_smp`` to ``lo_clk``, however, so the chip defines ``lo_clk`` at the block's pin as a clock generated from ``clk_smp``, divided by 4, with the insertion above. They carry no arcs for ``scan_clk``, ``scan_en`` or ``test_mode`` either, so shift timing at chip level needs the netlist, the SPEF and the shift SDC. The slow and fast SPEF files hold the one extraction, scaled to each corner (route-10's differ in their values past the header), and the typical corner, at which sign-off also times, has no view. The views stage also writes the SDC of both modes from the final database in a slow-corner session, with the reference register of each port budget named (``build/masthead_pac/views``). No chip-level timing run has been made with these views.

Port budgets
------------

Every input is assumed to be driven by an ``sg13g2_buf_4`` (pin X) and every output to drive 10 fF. The budgets below are the share of the period outside the block, counted from the mean clock arrival above. Every port in the table has a minimum (hold) budget of 0 ns. The SDC adds a setup uncertainty of 0.163 ns on ``clk_smp``, 0.652 ns on ``lo_clk``, 0.300 ns on ``hclk`` and 1.2 ns on ``scan_clk``, a hold uncertainty of 0.05 ns, and a 5% on-chip variation derate.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside the block (ns)
   * - converters, west
     - ``rx_in_*``, ``tx_out_*``
     - ``clk_smp``
     - 2.7 of 5.43
   * - frame
     - ``frame_marker``, ``frame_tx``
     - ``clk_smp``
     - 2.7 of 5.43
   * - beamformer, east
     - ``tx_in_*``, ``rx_out_*``
     - ``clk_smp``
     - 2.2 of 5.43
   * - beam-sum bus
     - ``pt_in``, ``pt_out``
     - ``clk_smp``
     - 2.4 of 5.43
   * - LO dividers
     - ``lo_phase``
     - ``lo_clk`` at its pin
     - 9.8 of 21.70
   * - AHB-Lite
     - ``ahb_*``, with ``ahb_hresetn``
     - ``hclk``
     - 4.0 of 10.0
   * - scan inputs in the ``func`` mode
     - ``scan_in``
     - ``clk_smp``
     - 2.7 of 5.43
   * - tester, ``shift`` mode
     - every input but ``clk_smp`` and ``hclk``, every output but ``lo_clk``
     - ``scan_clk``
     - 10.0 of 40.0

``rst_smp_n`` has no budget against a clock. Its delay inside the block is bounded by one ``clk_smp`` period, and it has no hold check.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - release
     - clears
   * - ``rst_smp_n``
     - 4 ``clk_smp`` cycles
     - at any time, through a two-register synchronizer in each sample domain and two on the ``hclk`` side, one of which also asserts on an ``hclk`` edge
     - lanes, beam-sum stages, engine, configuration in force and pending, ``lo_phase``, the divider
   * - ``ahb_hresetn``
     - 2 ``hclk`` cycles
     - synchronously to ``hclk``; the registers and command logic see its assertion at the next ``hclk`` edge
     - AHB slave and its registers

Both resets are asserted asynchronously. At power-up they are asserted together for at least their minimum lengths, after which no output is unknown. After ``rst_smp_n`` is released, the marker registers leave reset on the second ``clk_smp`` edge and the divider starts. The ``clk_smp2`` and ``clk_smp4`` domains leave reset two of their own edges later. Each unit that synchronizes the reset again leaves reset at the edge that its own synchronizer gives: the fourth ``clk_smp`` edge for the lanes, the configuration unit and the beam-sum stages, and two edges after its domain's release for each of the engine's units, in its own clock. ``lo_clk`` stays low while the divider is in reset, so the LO dividers see no ``lo_clk`` edge during ``rst_smp_n``, and ``lo_phase`` returns to 0.

Software waits for ``STATUS.SMP_READY`` before it writes START or APPLY or reads a memory window, because these end with ERROR until the sample side is running. Either reset can be applied alone, as :doc:`specification` describes under "Resets".

Test
----

Holding ``test_mode`` high switches all four clock roots to ``scan_clk`` and forwards ``scan_clk`` on ``lo_clk``. It also passes ``rst_smp_n`` straight to every reset in place of the synchronizers, so the tester controls the resets. The clock multiplexers are plain ``sg13g2_mux2_2`` cells rather than glitch-free switches, so ``test_mode`` should change only while ``clk_smp``, ``hclk`` and ``scan_clk`` are low. With ``test_mode`` high, the chains shift while ``scan_en`` is high and capture while it is low, both on ``scan_clk``. ``scan_en`` has no effect while ``test_mode`` is low, and ``scan_out`` is then held low.

There are eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Their lengths below were counted on route-10's final database and agree with the stitch report (``scan_chains.txt``). A lockup latch (``sg13g2_dllrq_1``) sits where a chain changes clock domain.

.. list-table::
   :header-rows: 1

   * - chain
     - scan registers
     - lockup latches
   * - 0
     - 1,882
     - 1
   * - 1
     - 1,883
     - 0
   * - 2
     - 1,882
     - 1
   * - 3
     - 1,883
     - 0
   * - 4
     - 1,883
     - 0
   * - 5
     - 1,882
     - 0
   * - 6
     - 1,883
     - 0
   * - 7
     - 1,883
     - 1

The chains hold 15,061 scan registers in all. Shift runs at 25 MHz (a 40 ns ``scan_clk`` period in the shift SDC), so one load takes 1,883 cycles, or 75.3 us. All eight chains shift on route-10's final netlist (``scripts/scan_shift_sim.py`` in its ``make signoff``). The SRAMs' BIST ports are tied off inside the block.

Not signed off
--------------

The items below are route-10's misses in ``signoff run`` and in two of the project's own checks on the final database, ``scripts/check_floorplan.tcl`` (in the ``make signoff`` log) and ``scripts/clock_report.sh`` (run beside it with sign-off's parasitics). Sign-off gave route-10 the verdict SIGNOFF FAIL with 23 checks passed. Its routing and LVS checks fail on one short of a signal net to both supplies, and its antenna, slack, clocks and electrical checks are open against route-8's rows in ``signoff/pending``. Recovery, output setup and setup in the ``shift`` mode are met, every port meets a buffer, and the ``hclk`` port skew is within its limit.

.. list-table::
   :header-rows: 1

   * - item
     - route-10
     - limit
   * - setup, ``func``
     - -9.89 ns slow (342 endpoints), -3.30 ns typical (1), lane 0's rotator (``i_sin_low[13]`` to ``imag_sum[11]``)
     - met
   * - input setup, ``func``, slow corner
     - -0.98 ns from ``ahb_hwdata[2]`` (``hclk``) into ``u_ahb.element_cfg``, -0.06 ns from ``scan_in[2]`` (``clk_smp``)
     - met
   * - hold, ``func`` and ``shift``
     - -0.44 ns slow (1 endpoint), -0.32 ns typical (1), -0.25 ns fast (2), ``g_lane[5].u_lane.cfg[12]`` to the scan input of ``u_config.g_element[5].solution_bank[15]``
     - met
   * - port skew, ``scan_clk``
     - 1.91 ns slow and 1.23 ns typical, the two divider registers (2 of 15,063 port registers)
     - 1.2 ns
   * - clock insertion, slow corner
     - 3.51, 3.50 and 3.54 ns
     - 2.7 ns, 3.0 ns divided
   * - skew, slow corner
     - ``clk_smp`` 1.22, ``clk_smp2`` 1.08, ``clk_smp4`` 1.07, ``hclk`` 0.83 ns, crossing skew 0.54 to 1.05 ns
     - 0.6 ns, crossing 0.4 ns
   * - clock-path slew, slow corner
     - 36, 2, 14 and 16 pins on ``clk_smp``, ``clk_smp2``, ``clk_smp4`` and ``hclk``, 73 on ``scan_clk`` (worst 1.08 ns)
     - 0.25 ns
   * - slew
     - 30 pins slow, 6 typical, 2 fast (worst 10.1 ns against 2.5 ns)
     - none over
   * - capacitance
     - 20 pins slow, 7 typical, 3 fast
     - none over
   * - antenna
     - 19 nets, worst ratio 816 on Metal4
     - 200
   * - routing
     - 10 Metal5 short markers between VDD and ``g_lane[3].u_lane.cfg[18]`` (the first at x 505.34 um, y 814.20 um), and that net shorted to VDD and to VSS on Metal5 at x 505.34 um
     - clean
   * - LVS
     - 1 short, VDD with VSS and with the net ``g_lane[3].u_lane.cfg[18]`` (found at ``FILLER_406_1294``, x 633.12 um, y 1,547.91 um)
     - clean
   * - lane band utilization
     - bands 0, 1 and 2 at 70.6%, 71.3% and 70.6%
     - 70%

For the chip, the input setup misses at ``ahb_hwdata[2]`` and ``scan_in[2]`` bear on the port budgets. Output setup and the hold of every input are met. The abstract carries no antenna data, so a chip-level antenna check does not see the gates behind the block's pins.
