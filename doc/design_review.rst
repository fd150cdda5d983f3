Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and a second set of cases was raised later against the plan. Each finding below was checked and the plan corrected where it held. A finding is closed when the run in the last column meets it, and open otherwise, with the figure that keeps it open. Bench runs are named by ``+test=NAME`` of ``tb/masthead_pac_tb.sv``; a bench run that is said to pass passed on the RTL and on route-8's synthesized and final netlists in route-8's ``signoff run`` (bench and gatesim, runs/route-8.rst), unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 6 24 7 22 9 32

   * - id
     - failing case
     - severity
     - fix
     - state
     - covered by
   * - DR-1
     - A 90 degree divider offset is measured with code 0 and corrected to 2; the next run, measured with 2 in force, writes the absolute answer 0, so the code toggles. A marker applying a pending solution mid-run splits the matrix.
     - high
     - The solver adds its coarse step to the codes in force during the run, modulo 8. Nothing is applied while a run is in its rounds or solve.
     - closed
     - ``rerun`` passes: injected divider offsets, two back-to-back runs, the second leaves the codes unchanged; a marker in mid-run keeps the configuration in force
   * - DR-2
     - Element 3's transmit path is 2 samples longer; one delay per element leaves both directions one sample off.
     - high
     - A receive and a transmit delay per element, selected with the coefficient pair at the release; the solver fits delays per direction.
     - closed
     - ``workload`` passes: channel with per-direction delays, both directions checked on one wavefront after calibration
   * - DR-3
     - A one-cycle release is caught by the clk_smp4 ``lo_phase`` register at one release in four.
     - medium
     - ``lo_phase`` samples a copy of the codes in force that changes only on clk_smp edges where clk_smp4 does not rise, so it follows 1 to 4 cycles after the release.
     - closed
     - ``lanes`` passes: releases in every divider phase, update cycle checked
   * - DR-4
     - Delay 0 reads the word written 16 cycles earlier, 22 cycles of receive latency against 7.
     - high
     - Delay 0 bypasses the array; delays 1 to 15 come from 15 stored words. Latency 6 + D.
     - closed
     - ``lanes`` passes: latency at D = 0, 1 and 15 across releases in both directions
   * - DR-5
     - The round left out its last peak search (about 5,200 cycles at offset 63), and the search window let the last read of a bank return the next receiver's sums.
     - high
     - Search in at most 16 clk_smp4 cycles; the round counts to its last result write.
     - closed
     - ``workload`` at offset 63 gives ``bench_round_cycles`` 4,750 against 4,800 in route-8, and an RTL assertion checks that the holding bank is not overwritten during a search
   * - DR-6
     - Measured probe start to probe start, one interval of a two-run workload spans the solve.
     - medium
     - Each round is measured within its run, the last to MEAS_DONE.
     - closed
     - ``workload`` passes: ``FIGURE round_cycles`` over the 32 rounds of one run
   * - DR-7
     - With a synchronizer on the AHB reset, a transfer in the first cycle after reset is lost.
     - high
     - ``ahb_hresetn`` resets the slave directly; the sample domains' released reset is synchronized into hclk for the ERROR decision.
     - closed
     - ``resets`` passes with both resets at minimum length and an access in the first cycle, each reset alone, and sweeps over capture and RESULT reads. ``handshakes`` adds a reset in each cycle of an APPLY or START crossing, and its one miss is given in the verification plan of :doc:`specification`
   * - DR-8
     - Buffers with 40 um halos did not fit 600 um columns, pin channels had no room for registers, and the result memory cut the bus channel.
     - high
     - 40 um keep-out at the pin edge and 10 um elsewhere, rows of two facing lane bands, result memory in the north strip.
     - closed
     - place-1 (runs/place-1.rst), and ``scripts/check_floorplan.tcl`` on route-8's final database, which passes every item but lane band utilization (DR-9)
   * - DR-9
     - The west lane band was about 71% full after scan and repair.
     - medium
     - Lanes in horizontal bands across the width; no region above 60%.
     - open against this response's 60%; within the specification's present limit of 70% in route-20 (69.3%, 67.8%, 67.2% and 65.6%, with rtl-7's placement) and route-18 (route-17's figures), and in route-17, whose final database, with bdf0ee6's partial blockage over the lane bands during global placement (place-27), has the regions at 65.9%, 68.3%, 68.6% and 66.3% (route-16: 68.8%, 69.3%, 70.8% and 64.2%; route-14: 67.2%, 68.7%, 69.7% and 63.7%; route-8: lane bands at 71.0% and 66.5%)
     - ``scripts/check_floorplan.tcl`` on the final database. place-1 met it at placement (bands at 40.4, 56.9, 59.1 and 57.5%), and route-8 misses it after the tree, hold repair, the ECO stage and the diodes
   * - DR-10
     - A root delay on clk_smp put the east-edge sinks at about 2.95 ns against 2.7.
     - high
     - No root delay; only clk_smp leaves that exchange data with divided clocks are delayed.
     - open, with clk_smp insertion at 3.404 ns against 2.7 ns at the slow corner in route-20 (route-18 3.255 ns, route-17 3.257 ns), with cts-10's tree (route-16 3.265 ns, route-15 3.279 ns, route-14 3.195 ns, route-13 3.29 ns, route-10 3.51 ns, route-8 3.34 ns, route-3 5.08 ns)
     - ``scripts/clock_report.sh`` on a routed database with sign-off's extracted parasitics (runs/route-8.rst). It closes when clk_smp insertion meets 2.7 ns in a routed run
   * - DR-11
     - The SRAMs' inputs need 1.08 ns of hold at the slow corner on about a thousand pins.
     - medium
     - Input registers on the inverted memory clock, launching half a period early.
     - closed
     - route-8's sign-off timing, which lists the hold slack of every endpoint. All 546 timed input pins of the nine macros (address, data and the three enables) meet hold at every corner in both modes, the worst at +4.23 ns in func at the slow corner (``A_ADDR[7]`` of capture buffer 4). route-3 had not been read for memory pins
   * - R2-1
     - Software starts run 2 before the release that applies run 1; the base codes are latched before ``lo_phase`` changes, so element 3 ends 90 degrees off.
     - high
     - The release applies the solution first; the run measures with the codes in force, and round 0 waits 8 to 12 cycles for ``lo_phase``.
     - closed
     - ``rerun`` passes: START before the release that applies run 0
   * - R2-2
     - After a direction change, four valid words of the old direction in the FIFO output register and rotator stages leave on the new port.
     - high
     - A direction change clears the valid bits from the FIFO to both output registers.
     - closed
     - ``lanes`` passes: direction changes with every sample valid
   * - R2-3
     - An AHB capture read accepted while armed reaches the single-port SRAM during the first capture writes.
     - high
     - The busy test is made in the memory's clock in the cycle that would start the access; busy gives ERROR.
     - closed
     - ``rerun`` passes: capture reads while armed against capture offset 0
   * - R2-4
     - With ``scan_en`` fixed high in the shift mode, capture paths in test mode are timed in no mode, and divided leaves clocked early by the bypassed divider can miss hold.
     - medium
     - The shift constraints leave ``scan_en`` free, so shift and capture paths are both timed on scan_clk.
     - closed: route-13 meets shift hold at every corner (+0.155, +0.059 and +0.005 ns at the slow, typical and fast corners). route-10 had missed it by -0.44, -0.32 and -0.25 ns on one or two endpoints, route-8 by -0.60, -0.48 and -0.42 ns on 324 to 631. route-15 and route-16 missed shift hold at the fast corner by -0.015 and -0.007 ns on one endpoint, ``run_settings[113]`` into ``solve_settings[113]``, a functional crossing that the ECO's hold session read as met (eco-7); route-17, whose hold sessions read the extraction again and add delay cells (4624058, eco-8), meets shift hold at every corner (+0.008 ns at the fast corner) and misses shift removal at the fast corner by -0.026 ns from ``rst_smp_n``, not a capture path of this finding; route-19 and route-20 meet shift hold and removal at every register and miss only an output port's hold in shift (``lo_phase[16]``, -0.005 ns), not a capture path either
     - sign-off timing in mode ``shift`` of a routed run. Through commit 5fe0e11 the flow repaired hold with ``scan_en`` free at the functional clocks only, and route-8 misses shift hold from ``solution_cfg`` to ``u_ahb.element_cfg`` and the element banks (route-3 had met it, on a layout without ECO or antenna repair). The hold stage's test-mode pass (commit 55f9414, hold-1) was run on route-7's hold database only (1,063 endpoints before it, 364 after the balance, +0.03 ns after repair) and has not been routed. route-10 ran the ECO's test-mode hold session on the extraction (11 buffers). It closes when a routed run meets shift hold at every corner

Two further findings came from the gate-level runs and the rtl check on route-3's netlists.

.. list-table::
   :header-rows: 1
   :widths: 6 24 7 22 9 32

   * - id
     - failing case
     - severity
     - fix
     - state
     - covered by
   * - I-1
     - Scan stitching tied every scan flop's SCE to the ``scan_en`` port, so with ``test_mode`` low a stray ``scan_en`` loaded the chains, reset synchronizers included, against the interface's rule that ``scan_en`` has no effect outside test mode. Every bench run failed on route-1's and route-3's final netlists, and all 20 passed with ``scan_en`` held low; equivalence held ``scan_en`` at 0 and missed it.
     - high
     - ``flow/scan.tcl`` drives SCE from ``scan_en`` AND ``test_mode`` (one and2, buffered by the repair), and sign-off compares the netlists with only ``test_mode`` held low (commit ff7068a).
     - closed
     - gatesim on the final netlist (every bench run drives ``scan_en`` at random with ``test_mode`` low); equiv and rtl with ``scan_en`` free. On route-8's layout gatesim passes all 10 items (five tests on each netlist, each from seeds 1 to 3 and all-ones) and equiv and rtl pass (route-5 passed them too)
   * - I-2
     - Four ``data_target`` flops of the AHB slave duplicated ``read_select`` bits; synthesis merged each pair, and the rtl check, not pairing the merged flops, reported 31 ``ahb_hrdata`` next states unlike the RTL.
     - low
     - The writes use the ``read_select`` bits (commit 4115693).
     - closed
     - rtl check, which passes on route-8's netlist (and route-5's); ``tests/unit/pac_ahb_slave_tb.sv`` and the bench pass

The floorplan at the outline's 52% (pair rows, commit d4d3369) was given with the requirements, the plan and the specification to a reader who had no part in it, and the cases below were raised. Each was checked against the scripts and the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 24 7 22 9 32

   * - id
     - failing case
     - severity
     - fix
     - state
     - covered by
   * - F-1
     - The core centre, where the clock generator and the four roots stand, falls in the channel beside pair row 2, and 14 of each H-tree's 46 buffer sites fall on a memory or its keep-out; the clk_smp feed from the west pin runs across memory 4.
     - high
     - The generator goes to the nearest row at the centre that no blockage covers (the top of lane band B), and the feed from a side pin runs along the core's edge and then along that row. The H-tree's nodes on memories are still moved by legalization; a tree planned around the memories is open.
     - open: the latest clk_smp register at 3.04 ns at placement in cts-8
     - the tree stage of cts-8 (runs/cts-8.rst); open until a routed run meets the tree targets
   * - F-2
     - The crossing budget leaves 0.02 ns: the divided registers' median lands 0.38 ns after clk_smp's against 0.4 ns, and the limit binds every exchanging pair, not the medians.
     - high
     - None yet. route-8 measured 0.84 to 0.99 ns on extracted parasitics. The tree is to be rebuilt against the pair skew, not the means.
     - open: 0.51 ns between the domains' means at placement in cts-8, 0.84 to 0.99 ns crossing skew in route-8
     - own clock report; open
   * - F-3
     - Output ports miss their budgets when the tree's insertion counts against them: tx_out at about -0.38 ns.
     - medium
     - Does not hold as stated: the SDC counts the port budgets from the tree's mean arrival at the port registers (signoff's rule), not from the clock pin. route-8 still missed output setup by 0.07 ns.
     - open as a slack miss: route-8 output setup -0.07 ns
     - sign-off's slack check (output setup), route-8
   * - F-4
     - The plan keeps logic out of the channel rows, but nothing did; without them the free core averages 70.3% at route-8's final cell area.
     - high
     - A placement blockage covers the channel beside each pair row, and the floorplan check fails on a cell there. The 70% limit then needs the final cells at most 1.713 mm2, 7,600 um2 under route-8; tie sharing gave 21,700 um2 back (place-13). Since gr-7 the foot of pair row 1's channel is open for beam-sum stage 1, and the check holds every stage-1 register there.
     - closed: route-20's final database has every region within 70% (69.3%, 67.8%, 67.2% and 65.6%), as have route-18's and route-17's (65.9%, 68.3%, 68.6% and 66.3%) with bdf0ee6's blockage over the lane bands (place-27), and the channel and stage-1 foot checks pass; route-15 and route-16 had band 2 at 70.8%, route-13 and route-14 were within 70% (route-14: 67.2%, 68.7%, 69.7% and 63.7%)
     - check_floorplan (macros/channel_rows, macros/stage1_foot, utilization) on place-12, place-13 and every run after
   * - F-5
     - The die is 7,666 um2 under the locked 3,642,000 um2; a 0.36% rise in cell area rounds the core up a row and over the goal, and nothing stops it.
     - medium
     - The floorplan stage stops when the die exceeds the goal.
     - closed
     - flow/floorplan.tcl, every run
   * - F-6
     - Lanes cannot sit in the west part of their regions: region 0 west of the channel is 173,400 um2 against about 250,000 um2 of lanes and capture.
     - medium
     - The specification no longer asks it; a lane spreads from its input registers at the west pins to its output registers at the east edge.
     - closed
     - place-12's unit picture (runs/place-12-units.png)
   * - F-7
     - Elements 1, 2, 5 and 6 had their pins level with memory rows, not with their lane bands, and element 0 had 36.6 um for 37 um of pins.
     - medium
     - Element pins lie level with their lane bands, on Metal3 and Metal5.
     - closed
     - check_floorplan (pins/sides) on place-12 and after
   * - F-8
     - The specification's H-tree dimensions were those of an older core.
     - low
     - The specification gives the tree of the 52% core.
     - closed
     - doc/specification.rst
   * - F-9
     - The divider flops' outputs also drive an sg13g2_buf_2, so the clock report's condition for leaving them out of clk_smp's skew does not hold as written, and their scan neighbours need shift hold repair.
     - low
     - The clock report accepts the divider's own logic buffer beside the root and fails on anything else; the scan stitch keeps the divider flops off the chains' ends.
     - closed: route-14's to route-20's clock reports pass the divider check at every corner (both flops' Q drive only their data buffer and clock cell; 0.120 and 0.131 ns slew at the slow corner in route-15, at most 0.137 ns on the divider flops and buffers in route-16 and 0.152 ns in route-17); the report fails on other limits
     - own clock report; check in the scan stitch
