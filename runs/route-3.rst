route-3: the frozen RTL through routing
=======================================

.. image:: route-3.png
   :width: 600

The picture is the finished layout (metal fill included) drawn by KLayout from its DEF.

Database of cts-6 after hold repair (place-11, frozen RTL 5c924c7, 47% floorplan). Eight threads. Flow as committed at each step below.

Global route
------------

``global_route -allow_congestion`` took 28.5 minutes (50 extra iterations) and ended with a total overflow of 80 (Metal3 13, Metal4 9, Metal5 58; worst gcell 6 tracks over, horizontal), against 281 for the same stage on cts-5's database (old beam-sum placement, run beside it for comparison and stopped in antenna repair). The south end of the beam-sum channel no longer overflows. What remains lies at the core centre, x 1,000 to 1,200 um and y 800 to 1,000 um (59 of the 76 tracks of overflow in the report; 17 more at x 500 to 600 um). The central 200 x 200 um square holds 207 clock leaf buffers, 124 fan-out buffers and the configuration registers of three clocks (``sw_cfg``, ``u_ahb.element_cfg`` in hclk; ``active_cfg``, ``solution_cfg``, ``u_config`` in the sample clocks), next to the clock generator and the four H-tree roots. Total wirelength 10.69 m, 84,651 nets.

Timing read on global-route parasitics at the end of the stage (both corners loaded): setup -4.48 ns, TNS -809 ns, hold -1.78 ns. The same database with placement parasitics at the slow corner alone reads -0.41 ns (``g_lane[0].u_lane.probe_override_reg`` to ``tx_out_i[46]_reg``, then ``u_engine.u_sequencer.solving_reg`` into the lane configuration banks at -0.33 ns); at the end of the tree stage, before hold repair, it was 0.00 ns.

Three attempts were needed:

1. With antenna repair in the stage, ``repair_antennas`` found 431 violations, inserted 458 diodes and rerouted 1,326 nets by an incremental global route in one thread, for 44 minutes; the stage then stopped on EST-0005, because it estimated parasitics from the global route after placing fillers. Nothing was saved.
2. The stage now reads timing before the fillers and leaves antennas to the route stage (commit c9b9f64); it ended as above.

Detailed route
--------------

The first detailed route (commit c9b9f64) converged in about 35 minutes: 33,076 violations after the first pass, 4,208 after the second, 22 after the fourth and 0 after the fifth. The antenna repair that followed on the routed wires stopped with DPL-0036: the diodes found no room among the fillers. The stage had not saved its database, so the route was lost. The stage now saves ``route_drt.odb`` after detailed routing and takes the fillers out around each antenna round (commit of this record's first version).

The second detailed route (commit 47a842d) repeated the first (0 violations after the fifth pass) and saved ``route_drt.odb``. Its first antenna round found 431 nets (452 pins) over the ratio and inserted 682 diodes; the detailed route after it started from 24,650 violations (the fillers had been taken out and put back) and converged to none, and the check then found 26 nets; the second round inserted 90 diodes, its detailed route converged again, and ``check_antennas`` then found no net and no pin over the ratio; the stage wrote ``route.odb`` at 17:47, too late to be finished and signed off in this session.

Finish and sign-off on the detailed route
-----------------------------------------

To have a sign-off reading of a routed layout in this session, ``flow/finish.tcl`` (fill, netlist, DEF, GDS) ran on ``route_drt.odb`` in a separate build folder, as if it were the ECO stage's output. So this layout has no antenna repair and no ECO: no repair at all after the hold stage. Finish took 3.5 minutes. ``signoff run`` then ran in five parts side by side (``--only timing``, ``layout``, ``logic``, ``gatesim``, ``decks``, each with its own ``--out``), on the same commit's constraints and configuration.

Results of ``signoff run`` on this layout (logs under the five parts' folders; the verdict of each part is FAIL, since each leaves checks out and some pending rows no longer fail):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, grid, macros, corners, sdc, exceptions, size, equiv
     - pass
   * - routing
     - no open net and no short (route-1 had 523 open nets); its pending row is gone
   * - lvs
     - every pin and port on the net that the database gives it (the memories are the kit's black boxes); its pending row is gone
   * - parasitics, constrained, structure, crossings
     - pass; their pending rows from route-1 are gone
   * - antenna
     - 431 nets over the ratio (no antenna repair in this layout), worst 860 on Metal3 at ``u_beam_sum.stage1[81]_reg/SCD``
   * - slack
     - func setup -11.05 ns at the slow corner (``u_ahb.read_select[25]_reg`` to ``ahb_hrdata[7]_reg``, 2,110 endpoints), -2.80 typical, -0.01 fast; recovery -1.89 ns (divider reset); output setup -3.03 ns; hold -2.33 ns slow and -2.06 typical on scan inputs within hclk, met fast; removal -0.50 typical and -0.77 fast; output hold -0.27 ns; mode ``shift`` met at every corner
   * - clocks
     - port skew 0.68 ns on clk_smp and 2.08 ns on hclk at the slow corner (0.5 allowed), scan_clk 2.83 ns (1.2); clock slew met
   * - electrical
     - 2,113 slew and 773 capacitance misses at the slow corner (worst 9.37 ns; ``fanout6739`` drives 1.75 pF against 0.6)
   * - gatesim
     - read from its run logs before the check ended: all 20 runs pass on the synthesized netlist; all 20 fail on the final netlist, first at cycle 13 (a register read without its wait state) and cycle 16 (``pt_out`` one cycle early), as on route-1, although equiv proves the netlists equal
   * - power, ir
     - no figure: the workload fails on the final netlist at cycle 16 (``pt_out`` is not ``pt_in`` of two cycles before)
   * - drc
     - the deck run had not ended after 78 minutes, when this record was last written
   * - rtl
     - 31 of 14,756 registers' next states differ from the RTL, all ``ahb_hrdata`` bits but one (equiv passes, so the synthesized netlist differs too)

Why timing fell apart after routing. The same five nets read as follows with placement parasitics and extracted (the flow's rules, nominal; sign-off's slow corner is 1.12 times this), on this layout: ``net6738`` (driven by ``fanout6739``) 0.47 and 1.54 pF of wire, ``net11324`` 0.45 and 1.37, ``net9877`` 0.26 and 0.47, ``clock_tree_5002_net`` 0.14 and 0.52, ``clock_tree_5004_net`` 0.10 and 0.12. Extraction with and without the metal fill gave the same figures, so fill is not the cause. Every repair before routing worked on the placement estimate, and no repair ran after routing, so the long nets came out two to four times as heavily loaded as repaired. The clock figures follow the congestion: the latest sinks of every clock lie in the configuration registers at the core centre (``g_lane[5].u_lane.cfg[33]_reg`` at 5.08 ns, ``solution_cfg[116]_reg`` at 5.60, ``u_ahb.element_cfg[275]_reg`` at 5.65), the square where global routing overflowed.

Own scripts on this layout: ``scripts/clock_report.sh`` with sign-off's parasitics fails at the slow corner (27 misses): insertion clk_smp 5.08 ns (2.7), clk_smp2 3.90 and clk_smp4 5.60 ns (3.0), capture memories' clock pins 3.00 to 3.76 ns, skew 4.41, 1.35, 3.11 and 3.12 ns (0.6), crossing skew 1.14 to 2.99 ns (0.4).

``scripts/scan_shift_sim.py`` on the final netlist: SCAN SHIFT PASS, all eight chains (1,838 or 1,839 registers each, 14,706 in all) shift, and ``scan_out`` stays low with ``test_mode`` low (336 s). ``scripts/check_floorplan.tcl`` on the final database: lane band 2 at 69.1% and band 3 at 63.0% (60% allowed); every other item passes. Its first run on a routed database stopped on a command that does not exist (it now reads a wire's layers with a wire decoder), and it counted the chains broken at the hold delay cells, which it now crosses like buffers. On place-11's database the same check finds band 2 at 60.0%, over the limit, which CI's placement without timing repair does not reach.
