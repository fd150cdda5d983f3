Masthead-PAC specification
==========================

Masthead-PAC is the phase-alignment calibrator of an eight-element phased-array transceiver, hardened as one flat block, ``masthead_pac``, in IHP SG13G2. Eight element lanes carry 10-bit complex sample streams between the converters on the west edge and the beamformer on the east edge. Each lane delays its stream by a programmable number of samples and rotates it by a programmable complex coefficient. A calibration engine sends a probe from each element in turn, captures what every element receives, correlates it against the probe and solves the measurements for new LO divider-phase codes, coefficients and delays. A 192-bit beam-sum bus passes through the block from south to north with two cycles of latency.

The behaviour at the ports and registers is given in :doc:`interface`. This document gives the structure behind it: clocks, resets, units and their pipelines, the round schedule, modes and the floorplan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - use
   * - ``clk_smp``
     - 184.32 MHz
     - port, through a test multiplexer
     - lanes, beam-sum bus, probe, correlator, sequencer, configuration
   * - ``clk_smp2``
     - 92.16 MHz
     - bit 0 of the divider, through a buffer and a test multiplexer
     - capture buffers and their read path
   * - ``clk_smp4``
     - 46.08 MHz
     - bit 1 of the divider, through a buffer and a test multiplexer
     - peak search, result memory, solver, ``lo_phase``
   * - ``lo_clk``
     - 46.08 MHz
     - ``clk_smp4`` forwarded to the port
     - reference for ``lo_phase``
   * - ``hclk``
     - 100 MHz
     - port, through a test multiplexer
     - AHB-Lite slave and registers
   * - ``scan_clk``
     - 25 MHz
     - port
     - replaces all four roots when ``test_mode`` is high

The divider is a two-bit down counter on ``clk_smp``. Counting down, both bits rise on the same edge (00 to 11), so every rising edge of ``clk_smp4`` is also one of ``clk_smp2`` and of ``clk_smp``. The three sample clocks are one synchronous family and every path among them is timed, with no multicycle path. Logic in ``clk_smp`` that needs the divider phase keeps its own copy of the counter, reset with it. The divider flops take their reset from the second stage of the ``clk_smp`` reset synchronizer, ahead of its test bypass, through one ``sg13g2_or2_1`` with ``test_mode`` (``u_clocks.u_divider_reset``), which passes the synchronized reset unchanged in functional use. Because the flops are clocked at the root, about 2.1 ns before the synchronizer's own register, their recovery check has that much less time than at other ``clk_smp`` registers, so their reset does not pass through the reset tree.

The macros' data, address and enable inputs need 1.08 ns of hold at the slow corner and 0.42 ns at the fast one. Their input registers are clocked by the inverted memory clock through a clock inverter wrapper, so they launch half a period before the macro's edge and hold is met without delay cells. Read data is registered on the rising edge beside the macro, after a clock-to-output of about 5.3 ns at the slow corner, which the 10.85 ns period of ``clk_smp2`` covers.

``hclk`` is asynchronous to the sample clocks. Every crossing is a two-register synchronizer (``pac_sync``) or a four-phase handshake whose held data it qualifies, and is bounded in the constraints by ``set_max_delay -ignore_clock_latency`` of one period of the destination clock.

Clock tree targets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - insertion delay from the ``clk_smp`` pin, ``clk_smp`` sinks
     - at most 2.7 ns
   * - insertion delay from the ``clk_smp`` pin, divided sinks
     - at most 3.0 ns
   * - skew within a domain
     - at most 0.6 ns
   * - skew between ``clk_smp`` and a divided clock at registers that exchange data
     - at most 0.4 ns

Clock trees
~~~~~~~~~~~

The clock generator sits in one row near the core centre: the test multiplexers of the three sample clocks, the two divider flops and the divided clocks' buffers. The centre itself falls in the channel beside pair row 2, which is closed to cells, so the generator takes the nearest free row at the centre's x, the top row of lane band B (y = 665 um). The ``clk_smp`` pin at mid-height of the west edge reaches it through one ``sg13g2_buf_16`` beside the pin, which drives 1,234 um of wire down the core's west edge, beside the memories, and then east along the generator's row, where no memory stands in the way. At the fitted clock wire resistance (0.46 ohm/um, rc-1) one strong driver is faster than a repeated wire. Three buffers at a 600 um spacing took 0.49 ns from the pin to the multiplexer, and one takes 0.27 ns. All three sample clocks start where their trees' roots are and share the path from the pin. The divider flops drive only the clock buffers behind them, and the divider's own logic takes their outputs through an ``sg13g2_buf_2``. ``hclk`` has its multiplexer near its pin on the north edge and reaches the core centre through one ``sg13g2_buf_16`` beside the multiplexer.

Every root drives the same H-tree. Its top node sits at the core centre, and the core is halved three times (branches of 577, 385 and 288 um) into eight boxes of 577 x 769 um, with an ``sg13g2_buf_16`` at the centre of every box. The four trees have their top, halving and box nodes at the same places with the same cells, so that the wires of a divided clock take the same ways as those of ``clk_smp``. Box centres that fall on a memory or in the closed channel are moved to the nearest legal site by legalization.

Below the node of each box every register sees the same number of cells, gated or not: four for ``clk_smp`` and ``hclk``, and three for the divided clocks, which have a third of ``clk_smp``'s registers or fewer. The registers are grouped by eight within 150 um behind an ``sg13g2_buf_4``, those by eight within 600 um behind an ``sg13g2_buf_8``, and the levels above by eight behind an ``sg13g2_buf_16``. Registers, cells or buffers on both sides of a memory row are first split at that row, so that no group's buffer stands over the memories with wires that go round the row's end. The skew within a domain is then set by the spread of the stage delays and not by a difference in the number of stages. No clock net has more than eight loads, since the Liberty fanout limit of 8 binds clock nets too.

A clock gate or clock inverter is moved to the centroid of its registers and drives a tree of its own, built the same way. A gate whose tree has more than two branches or spans more than 100 um drives an ``sg13g2_buf_16`` or ``sg13g2_buf_8`` beside it, because ``sg13g2_slgcp_1`` is a weak driver. The height of a gate or inverter is the number of cells from its clock input to its registers, itself included. A cell no taller than the levels of its box joins the level of buffers of the same height inside the box. A taller one is fed from the H-tree node as many levels above its box as it is taller, and where that node already has eight loads, it goes behind a tap buffer on the node above, which stands for the level that the tap adds. A box whose top level has more than eight cells is split, and its parent node feeds one more box node for each further eight. Apart from these cells, taps and box nodes, an H-tree node drives only its children.

The divided clocks start after a divider flop, its buffer and their multiplexer, 0.86 ns after the ``clk_smp`` root at the slow corner, and their trees are one cell shorter. One ``sg13g2_dlygate4sd2_1`` (0.43 ns) in front of the ``clk_smp`` tree makes up part of the rest, so that the medians of the domains lie within 0.25 ns of each other and most of the 0.4 ns crossing window is left for the spread inside each tree. It is one fixed cell, not a count of buffers sized to the measured means, so that the balance between the domains follows from the structure.

The insertion budget at the slow corner (5% late derate, parasitics estimated from placement) is set by the stages below, for an ungated register at the median of its domain, as measured in cts-10.

.. list-table::
   :header-rows: 1

   * - stage
     - delay (ns)
     - arrival (ns)
   * - pin and feed buffer, 1,234 um
     - 0.27
     - 0.27
   * - ``clk_smp`` test multiplexer
     - 0.27
     - 0.55
   * - delay cell in front of the ``clk_smp`` tree
     - 0.43
     - 0.97
   * - H-tree, top node and two halving nodes
     - 0.68
     - 1.66
   * - box node and four cells, to the register
     - 1.03
     - 2.69
   * - divided clocks: divider flop, buffer and test multiplexer, after the ``clk_smp`` root
     - 0.86, 0.80
     - 1.41, 1.35
   * - divided clocks: H-tree, top node and two halving nodes
     - 0.76, 0.90
     - 2.17, 2.26
   * - divided clocks: box node and three cells, to the register
     - 0.64, 0.68
     - 2.81, 2.94

The figures for the divided clocks are for ``clk_smp2`` and ``clk_smp4``. The median registers of ``clk_smp`` and ``clk_smp2`` are within their limits, and that of ``clk_smp4`` is 0.06 ns inside 3.0 ns. The spread of the stage delays around these medians is what remains of the skew: a gate and its trunk take 0.25 to 0.35 ns each where a leaf buffer takes about 0.2 ns, a gate tree that spans its lane has slower stages at its top, and a gate fed from an upper node loads that node for every register below it. The ``clk_smp4`` H-tree carries the solver's ring gates on its upper nodes, which is why it takes 0.22 ns more than that of ``clk_smp`` with the same geometry. Note that the two divider flops are ``clk_smp`` registers clocked at the root (0.55 ns), so they stand apart from the rest of their domain by design.

Every pin of the clock trees is held to a clock-path transition limit (``set_max_transition -clock_path`` on every clock of both modes) of 0.25 ns at the slow corner and 0.15 ns at the typical and fast corners. The slow value comes from the stages described above, each driver at its designed load in the slow Liberty, with clock wire at 0.145 fF/um and 2.49 ohm/um (the platform's clock RC). At the far input of a branch the wire adds 2.2 times its Elmore delay, in quadrature with the driver's slew.

.. list-table::
   :header-rows: 1

   * - stage
     - driver
     - wire (um)
     - load with pins (pF)
     - slew at the driver (ns)
     - slew at the far input (ns)
   * - H-tree top node, two 577 um branches
     - ``sg13g2_buf_16``
     - 1,154
     - 0.199
     - 0.10
     - 0.21
   * - H-tree node, two 385 um branches
     - ``sg13g2_buf_16``
     - 769
     - 0.143
     - 0.08
     - 0.12
   * - H-tree node, two 288 um branches
     - ``sg13g2_buf_16``
     - 577
     - 0.115
     - 0.07
     - 0.09
   * - box node, eight ``sg13g2_buf_16`` in its 577 x 769 um box
     - ``sg13g2_buf_16``
     - 1,400
     - 0.330
     - 0.15
     - 0.28
   * - upper box level, eight buffers in a quarter of the box
     - ``sg13g2_buf_16``
     - 700
     - 0.229
     - 0.11
     - 0.13
   * - middle buffer, eight leaf buffers within 600 um
     - ``sg13g2_buf_8``
     - 700
     - 0.129
     - 0.12
     - 0.13
   * - leaf buffer, eight registers within 150 um
     - ``sg13g2_buf_4``
     - 150
     - 0.043
     - 0.09
     - 0.09
   * - gate with its trunk beside it
     - ``sg13g2_slgcp_1``
     - 20
     - 0.019
     - 0.14
     - 0.14
   * - gate without a trunk, two buffers within 100 um
     - ``sg13g2_slgcp_1``
     - 100
     - 0.030
     - 0.21
     - 0.21

The far end of a 577 um branch and a gate without a trunk come to 0.21 ns, and 0.25 ns leaves 15% above them. The box node's net, with its far input 670 um from the node, comes to 0.28 ns on the platform's clock RC and to 0.19 ns on the fitted RC of rc-1, which route-8's extraction supports. On placement parasitics in cts-10 every H-tree input is within 0.22 ns, and the only pins over 0.25 ns are four inputs on one gate's trunk net (0.256 to 0.264 ns). The typical value is sign-off's bar of 150 ps on clock pins, applied to every pin of the tree. The gate comes to 0.14 ns at the typical corner, but the far end of a 577 um branch stays at about 0.20 ns because its wire does not speed up with the cells, so it exceeds the limit there. A repeater halfway along each such branch would bring it to about 0.08 ns. The fast corner keeps the typical value, because its cells are faster and its wires the same. A net longer than the stages above, such as the top level of a large gate's own tree or the wire from an upper node to a gate fed from it, is outside this derivation and is named by the clock report. So the tree stage routes the built tree globally and mends every clock net whose load slew on that route reads over 0.22 ns at the slow corner, or over 0.11 ns at the typical corner as estimated from the slow reading (the driver's part scaled by 0.4, the wire's by 0.9): a buffer weaker than ``sg13g2_buf_16`` that drives such a net becomes one; an H-tree node fed by another ``sg13g2_buf_16``, whose input net has room under the fanout limit, gets a twin, an ``sg13g2_buf_16`` at its own place fed from the same net, which takes the half of its loads that holds the slowest, so that the mended branch gains no stage and becomes faster rather than later than its siblings; otherwise the far loads go in groups behind an ``sg13g2_buf_16`` repeater half way from the driver, or at the side of a memory row where the half way point falls on one. It repeats this for up to five rounds of global routing (``flow/clock_slew.tcl``). The twin is kept off clock gates' trunks and the roots' multiplexers, whose weak drivers an extra 0.016 pF input pushes over the limit. scan_clk's net from its port buffer to the test multiplexers is mended the same way.

The global route reads the long wires of the H-tree short: the detailed router takes some of them through many Metal4 to Metal5 jogs, at 20 ohm a cut (route-23's ``clock_tree_3590_net``: 778 um, 34 vias, 1,026 ohm extracted where the global-route estimate gave about 350 ohm), and the repeaters that the tree stage puts in front of some H-tree nodes and not in front of their peers leave the nodes of one level up to 0.33 ns apart. So the size stage, on the extraction of the routed wires, plans ``sg13g2_buf_16`` repeaters in front of H-tree nodes and other tree buffers (``flow/clock_eco.tcl``): one in front of every H-tree node whose input reads over 0.18 ns at the slow corner (the typical corner's 0.15 ns on these wires) and of every tree buffer whose input reads over 0.148 ns at the typical or fast corner, and one or two in front of every H-tree node that arrives 0.12 ns or more before the latest node of its root at its depth, where the latest register below it, so delayed, stays no later than the root's latest register. Its hold sessions read hold with the planned repeaters in place, so that the endpoints that they bring under the hold margin take delay cells.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_smp_n``
     - 4 ``clk_smp`` cycles
     - lanes, beam-sum stages, engine, configuration in force and pending, ``lo_phase``, the divider
   * - ``ahb_hresetn``
     - 2 ``hclk`` cycles
     - AHB slave and its registers

``rst_smp_n`` is asserted asynchronously and released through one reset synchronizer in each sample domain. The marker registers leave reset on the second ``clk_smp`` edge, when the ``clk_smp`` synchronizer releases and the divider starts, and the divided domains release two of their own edges later. The lanes, the configuration unit and the beam-sum stages synchronize the reset again and leave reset on the fourth ``clk_smp`` edge. The engine's units do the same, each two edges of its own clock after its domain's release. A run in progress is abandoned, outputs go invalid with zero data, and ``lo_phase`` returns to 0. The AHB registers keep their values, so software can apply them again.

``ahb_hresetn`` is used directly as the asynchronous reset of the slave's response (HREADYOUT, HRESP and the read data), because the AHB-Lite master releases it synchronously to ``hclk``. The register file, the data phase and the command logic see its assertion only at an ``hclk`` edge, through a register that samples it, so that the reset never meets an APPLY snapshot or a command's acceptance between edges. Its release passes at once, and a transfer in the first cycle after it is accepted. The sample side carries on: lanes, the configuration in force and a run in progress are not affected.

``rst_smp_n`` reaches the ``hclk`` side through two reset synchronizers. One is asserted at once and released on the second ``hclk`` edge, and clears only the request registers of the crossings, so that no request outlasts the reset of the sample side. The other samples ``rst_smp_n`` on ``hclk`` and changes on the second edge after it, in both directions. It resets the acknowledge synchronizers, the status view and the command state, so that the response, command and copy logic sees the sample reset only at an ``hclk`` edge. The solver's solution and excluded links have no reset, so a copy into the registers that the sample reset meets is whole. Whether the sample side is out of reset is seen in ``hclk`` through a synchronizer that the second copy clears and ``ahb_hresetn`` does not. It reports ready once the ``clk_smp4`` domain, the last to leave reset, is running. Until then every access that needs the sample side gets ERROR. A handshake returns to idle when the sample side is reset, and a read waiting on it ends with ERROR. The ``hclk`` side of every crossing (request, acknowledge synchronizer, command queue) is reset by these copies of ``rst_smp_n`` and not by ``ahb_hresetn``, so a crossing in flight during an AHB reset alone runs to its end and goes idle by itself. A new request can then never meet an old acknowledge, and a START or APPLY accepted before an AHB reset is still delivered, while a sample reset drops one that has not yet reached the sample side. APPLY takes a snapshot of the element registers at the ``hclk`` edge after the one that accepts it, where it is committed. No register write or AHB reset changes the element registers between these two edges, so the snapshot holds them as they were at the acceptance, and an APPLY dropped at its commit leaves the snapshot of a waiting APPLY as it was. When its request leaves, the snapshot is copied into the register that the sample side reads, which holds it until the next request, so a register write after APPLY cannot reach the lanes. A request that leaves at the commit itself takes the element registers directly. Neither register has a reset. ``ahb_hresetn`` after the accepting edge therefore leaves the configuration that the APPLY carries, and a sample reset drops a queued APPLY rather than clearing its snapshot.

Element lane
------------

Each lane has an input register for each direction, an alignment FIFO, a three-stage rotator and an output register for each direction. The receive path runs from the ``rx_in`` register at the west edge to the ``rx_out`` register at the east edge, and the transmit path from ``tx_in`` at the east edge to ``tx_out`` at the west edge, through the same FIFO and rotator.

.. list-table::
   :header-rows: 1

   * - stage
     - register
   * - 1
     - input register
   * - 2
     - FIFO output register (delay ``D`` added here)
   * - 3
     - rotator products
   * - 4
     - rotator sums, with the rounding constant
   * - 5
     - saturation
   * - 6
     - output register

The FIFO is a circular buffer of 15 words of 21 bits (I, Q, valid), written every cycle. Delay 0 takes the input register through a bypass. For delays 1 to 15 the read pointer is set ``D`` entries behind the write pointer at the release and reads before the write of the same edge. The read and write positions are held one-hot, so that the entry clock gates' enables and the read multiplexer's selects come from registers. The read position for the release is the next write position rotated back by the delay, so no arithmetic lies between the position registers and the read select. It is worked out for both directions' delays and selected by the new direction at the end, and the configuration unit loads a flag with each delay that says it is 0, so that the bypass select in the release cycle passes through no comparison. Latency beyond ``D`` is 6 cycles, one under the 7 allowed. The spare cycle is kept for a repeater register on the west-to-east path if placement needs one.

The rotator holds the coefficient pair in force as radix-4 Booth digits, loaded at the release, so that no encoding lies between the coefficient registers and the products. Each of the eight products multiplies one sample component by two digits of one coefficient, and the sum stage weights the upper pair by 16. The sum stage also adds the rounding constant, which leaves only saturation to the last stage. Registers are duplicated to limit fan-out. The products of I and those of Q have their own copies of the digits, and the cosine and sine products take the sample from two copies of the FIFO output register. In each pair one copy is stored inverted because synthesis merges equal registers. The receive or transmit coefficient is selected at the release apart for each of the four digit groups (I cosine, I sine, Q cosine, Q sine), each by its own copy of the new direction, so that a selected bit reaches the registers of one group only.

Frame marker
~~~~~~~~~~~~

``frame_marker`` and ``frame_tx`` are registered at the port, then in one distribution register for each pair of lanes, then in one register in each lane, so every lane and the configuration unit see the release in the same cycle, three edges after the port register. At that edge a lane takes the new direction, delay and coefficient pair. On a change of direction it marks every word of the old direction invalid, from the FIFO to both output registers. The configuration unit has its own register for the engine and shared state, and one more for each element's banks.

Configuration
~~~~~~~~~~~~~

The configuration unit in ``clk_smp`` holds three banks of the eight element configurations: the next bank, loaded by APPLY from the AHB registers; the solution bank, loaded from the solver; and the bank in force. A release puts the solution, or else the next bank, in force unless a run is in its rounds or its solve. The LO codes in force are sampled into the ``lo_phase`` register on every ``clk_smp4`` edge, so a code that a release applies reaches ``lo_phase`` 1 to 4 cycles after the release edge.

A fourth bank, the release bank, holds what a release in the next cycle would put in force and drives the lane, so that the selection among the banks stays in the configuration unit. Each element's banks lie beside its lane, and its release bank selects what it loads by the element's own copies of the release, the APPLY pulse and the solver's load. The marker and the command handshake register the first two once for each element, and the solver registers its load twice for each element, for the coefficients and for the delays and LO code. The pending and open flags and the engine's block are shared. The solver's load comes from ``clk_smp4`` and is timed in one ``clk_smp`` period, so the release bank takes the solution through the last multiplexer before its register, one gate after the copy, and the element's solution and release gates open on the copy as well.

Beam-sum bus
~~~~~~~~~~~~

Two register stages, ``stage1`` at the south edge and ``stage2`` at the north edge of the central channel, give exactly two cycles. Repeaters on the haul between them are buffers only.

Calibration engine
------------------

Run and rounds
~~~~~~~~~~~~~~

The sequencer's states are idle, armed, running and solving. START arms it. The next release begins the run, after any pending solution or APPLY has been put in force at the same edge, so the run measures with the codes that are on ``lo_phase``. Round 0 starts 8 to 12 cycles later, once ``lo_phase`` shows those codes. No configuration changes during the run, because the LO codes in force are inside every measured path.

A round is one transmitter at one tone. Its schedule, with ``OFFSET`` the capture offset:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - probe start to capture start
     - ``OFFSET`` (0 to 63)
   * - capture of 512 samples into eight buffers
     - 512
   * - correlation of eight buffers, one after another
     - 8 x 512 = 4,096
   * - read pipeline fill, last holding-bank copy, last peak search, result write, alignment
     - at most 129
   * - total at ``OFFSET`` 63
     - at most 4,800

The round's length does not depend on the number of lag lanes, which sets only the search window. The block is built with ``LAG_LANES`` = 6, the smallest count that the plan accepts, which gives a search window of six cycles from ``BASE``. The count is kept at its minimum because the block is about twice the first estimate of 32,000 cells. Synthesis gave 68,215 cells with six lanes and 69,666 with eight on the RTL of that time (runs/place-4.rst, runs/place-3.rst), and no other count is recorded. The planned size is the measured 66,102 cells of route-8's RTL, broken down by unit under "Size".

Probe and reference
~~~~~~~~~~~~~~~~~~~

A 15-bit PRBS, loaded with the seed at each probe start, gives two bits a sample, which map to a QPSK symbol. A 16-bit phase accumulator steps by the round's tone and indexes a 16-entry table of 8-bit cosine and sine values. The accumulator is held as two bytes with a registered carry between them, so that a step is an 8-bit addition, and its top four bits, the table index, have a register of their own. The probe drives ``tx_out`` of the round's transmitter only. The correlator's reference is the same PRBS, restarted from a state that is advanced once a round during the capture to the first symbol that the lag lanes need.

Capture buffers
~~~~~~~~~~~~~~~

Each receiver packs two samples and their flags into a 48-bit word and writes 256 words at ``clk_smp2`` into its ``RM_IHPSG13_1P_256x48_c2_bm_bist``. Capture takes the ``rx_in`` input register, ahead of the FIFO, so a measurement is independent of the delays and coefficients in force. The sequencer's ``capture_sample`` and ``capture_index`` time the capture. Each buffer packs the even sample and stages the word behind two clock gates, and takes both gates' enables (``capture_sample`` with ``capture_index[0]`` low and high) and its first-sample flag from registers of its own in the sequencer, loaded with the next values of the shared registers, since the gates' clock pins sit ahead of the registers' leaves in the tree and the buffers stand in both pair rows (route-17: ``capture_sample`` into the stage gates, -0.412 ns). Assertions in the sequencer compare each copy with the shared registers.

Correlator
~~~~~~~~~~

The buffers are read one after another. A ``clk_smp2`` register takes the read word as an AND-OR of the eight buffers' read registers and feeds a 2:1 unpack in ``clk_smp``, which yields one sample a cycle. Each half word of each buffer is selected by a register of its own, decoded from the buffer number one cycle ahead, so a select drives 24 gates. One derotator removes the tone, and the sums I+Q and I-Q are formed once and fanned out through a register tree to the lag lanes. Each lag lane's accumulate is a one-cycle loop: a sign select of I+Q or I-Q by the reference symbol, and an add, for the real and the imaginary sum. The largest sum over 512 samples is under 2\ :sup:`19`, so the accumulators are 20 bits wide, kept in carry-save form as two 10-bit halves whose carry is resolved when the sums are copied to the holding bank. A buffer's first term is selected after the adders, in place of the sum, to keep the first-sample flag out of the add. At the end of each buffer the sums are copied into one holding bank.

Peak search
~~~~~~~~~~~

The peak search runs on ``clk_smp4``. It reads the holding bank two lags a cycle, finds the peak and its quality with a two-bits-a-cycle divider, and writes one word into the ``RM_IHPSG13_1P_256x64_c2_bm_bist`` result memory, all within 16 ``clk_smp4`` cycles. The next buffer's sums are copied 512 cycles after the previous copy, long after the search has finished, so one holding bank serves.

Solver
~~~~~~

The solver runs on ``clk_smp4`` with one complex multiply-accumulate and one CORDIC engine, driven by a state machine. It reads the result memory once, compensates each link's phase for its loop delay, fits transmit and receive phasors per tone by alternating least squares, combines the tones, and derives codes, coefficient pairs and delays as :doc:`interface` states. Its results go to the solution bank and, through a handshake, to the AHB registers. The configuration in force, which every solution starts from, is read one element at a time into a register of the solver, because the banks lie beside the lanes across the core. The banks hold still through the solve, and the element number holds for at least three cycles before the solution of that element is stored.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave holds the registers, starts runs and applies configurations through handshakes into ``clk_smp``, and reads the capture buffers and the result memory through handshakes into their own clocks. The test for an engine in progress is made in the memory's clock in the cycle that would start the access.

A register read is decoded in the address phase into a one-hot select, down to the element or tone. The select is registered at every ``hclk`` edge rather than with the address, because it is read only in the cycle after a transfer, and this keeps ``ahb_hready`` out of its input. In the wait state the read data is an AND-OR of the registers under that select and is loaded into ``ahb_hrdata`` at the end of the cycle, so a write just before the read is seen.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk_smp``, ``clk_smp2``, ``clk_smp4``, ``lo_clk``, ``hclk``
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk`` through all four roots

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``, stitched by location after placement. A chain stays in one clock domain or has a lockup latch (``sg13g2_dllrq_1``) where it crosses one, and never ends on a synchronizer's first stage. Every register is on a chain except the two divider flops. The test mode bypasses the dividers, and since ``scan_en`` reaches every scan register, each counts as a port register of ``scan_clk``, so the divider flops, clocked at the root about 2 ns ahead of the rest, would break the port skew. ``scan_out`` is low while ``test_mode`` is low. In test mode each reset synchronizer passes ``rst_smp_n`` straight through, so the tester controls the resets. The divider flops are the exception. Their reset is held inactive while ``test_mode`` is high, since ``rst_smp_n`` on it would make them port registers of ``scan_clk`` as well. In test mode the divider therefore counts on ``scan_clk`` from whatever state it holds, which a four-state simulation leaves unknown, and only the unselected inputs of the ``clk_smp2`` and ``clk_smp4`` test multiplexers see it.

Floorplan
---------

The outline is a 3:2 rectangle whose core gives 52% utilization at the start: the synthesized cells with the synthesis buffers removed, before scan replacement (1,186,398 um\ :sup:`2` for the frozen RTL), and the macros (659,980 um\ :sup:`2`), over the core area. The row count is rounded to the nearest row, which gives a core of 2,307.84 x 1,538.46 um (407 rows) and, with the 10 um margin ring, a die of 2,328.00 x 1,561.14 um (3.634 mm\ :sup:`2`). The size is derived again from each synthesis, and never exceeds the die-area goal of the sign-off limits (3,642,000 um\ :sup:`2`), which is this outline for the RTL as frozen. The changes reported after the freeze (rtl-1 and rtl-2) added 27,949 um\ :sup:`2` of cells (1,214,347 um\ :sup:`2` in all), so the goal binds: the core stays at 407 rows and starts at 52.8%. Scan replacement, repair, the clock tree and hold then take the cells to about 1.72 mm\ :sup:`2` (route-8's final database), 67% of the core outside the keep-outs. The logic is therefore spread evenly over every free region, and no region may exceed 70% in the final database, so that ECO cells legalize near the place that repair chose.

A capture buffer is 596.48 x 118.78 um. It keeps 40 um at its pin edge, where all 266 signal pins lie, and 10 um at its other edges. The eight buffers stand in two pair rows. In a pair row, two buffers stand back to back on each side of a central channel 200 um wide, 20 um apart: the lower one faces south toward the lane band below the row, and the upper one faces north toward the band above it. A pair row is therefore 337.56 um high. Metal2 and Metal4 cannot cross a memory, so vertical wires go round a row through the channel or beside the memories, and two pair rows leave half as many such detours as four single rows. The arrangement also puts the read ports of buffers 2 to 5 on the two edges of lane band B, where the correlator and its read multiplexer sit beside the channel, and those of the other four within one pair row of it. The result memory (784.48 x 118.78 um) stands at the top edge east of the channel, pins south toward the north strip's logic.

.. list-table::
   :header-rows: 1

   * - band, south to north
     - height
     - holds
   * - lane band A
     - 94.50 um (25 rows)
     - lanes 0 and 1, the capture packing of buffers 0 and 1, probe generator
   * - pair row 1
     - 337.56 um
     - buffers 0 and 1 facing south, buffers 2 and 3 facing north, beam-sum stage 1 in the channel's foot, lane logic beside them
   * - lane band B
     - 226.80 um (60 rows)
     - lanes 2 to 5, the capture packing of buffers 2 to 5, correlator and read multiplexer beside the channel
   * - pair row 2
     - 337.56 um
     - buffers 4 and 5 facing south, buffers 6 and 7 facing north, lane logic beside them
   * - lane band C
     - 94.50 um (25 rows)
     - lanes 6 and 7, the capture packing of buffers 6 and 7
   * - north strip
     - 447.54 um
     - result memory, peak search, solver, sequencer, configuration banks, AHB slave, marker registers, beam-sum stage 2 in the channel

The channel carries only the beam-sum bus where it passes a pair row, so a placement blockage covers it there (101,760 um\ :sup:`2` in all), except at the foot of pair row 1. Beam-sum stage 1 stands there, from the row's south edge up to 166.32 um (22 rows of registers in every other row and one free row, 33,264 um\ :sup:`2`), with room for its buffers between the registers. Lanes 0 and 1 cross the channel in lane band A, below it. With stage 1 in band A instead (route-10), one of lane 0's rotator nets was routed over ten times its span round the registers, and the global route after the tree's repairs read -2.16 ns (-7.38 ns in gr-5). With stage 1 in the foot, gr-7 read -0.32 ns. Utilization is judged over four regions, bounded at the middle of each pair row and at the north strip, so that the space beside the memories of a row is shared by the lanes above and below it. The band heights follow from the logic that each region holds. The logic below is the final cell area of route-8, attributed to units by hierarchy and, for cells that synthesis named without it, by their neighbours.

.. list-table::
   :header-rows: 1

   * - region
     - area outside keep-outs
     - holds
     - logic
     - utilization
   * - band 0 (lane band A and the lower half of pair row 1)
     - 365,752 um\ :sup:`2` (399,017 um\ :sup:`2` with stage 1's foot open)
     - lanes 0 and 1, capture 0 and 1, beam-sum stage 1, probe
     - 272,500 um\ :sup:`2`
     - 74.5%
   * - band 1 (upper half of pair row 1, lane band B, lower half of pair row 2)
     - 818,741 um\ :sup:`2`
     - lanes 2 to 5, capture 2 to 5, correlator
     - 591,000 um\ :sup:`2`
     - 72.2%
   * - band 2 (upper half of pair row 2 and lane band C)
     - 365,752 um\ :sup:`2`
     - lanes 6 and 7, capture 6 and 7
     - 247,600 um\ :sup:`2`
     - 67.7%
   * - north strip
     - 897,071 um\ :sup:`2`
     - solver, peak search, sequencer, configuration banks, AHB slave, result memory logic, beam-sum stage 2
     - 609,600 um\ :sup:`2`
     - 68.0%

A lane takes about 99,000 um\ :sup:`2` in the final database and a capture unit about 25,000 um\ :sup:`2`. Over all four regions the free area is 2,447,316 um\ :sup:`2`, so route-8's final 1,720,700 um\ :sup:`2` of cells would fill 70.3% of it, and the 70% limit holds only if the cells finish at most 1,713,100 um\ :sup:`2`, about 7,600 um\ :sup:`2` under route-8. That is to come from a smaller ECO (route-8 added 2,055 hold buffers and 76,000 um\ :sup:`2` of delay cells after the tree) and from the designed reset and test trees, which replace repair's chains. No region constraint binds a unit to its region, and with the regions as unequal as the table shows, the cells must spread evenly across region boundaries. Global placement spreads them to a target density of 0.60, just above the 0.58 that the placed cells take of the free area, so that every region fills evenly and what the tree, repair and hold add lands where there is room.

The regions did not fill evenly: route-15 ended the three lane bands at 68.8%, 69.3% and 70.8% and the north strip at 64.2%, and the lane bands gain about 5 points after placement (the tree's leaf buffers most of it) where the north strip gains 3. During global placement a partial placement blockage over the three lane bands, from the core's foot to the north strip, takes 4% of their sites, which moves logic into the north strip; it is removed before legalization. In place-27 it placed the regions at 61.4%, 63.5%, 64.5% and 63.1%, against 63.5%, 64.3%, 65.9% and 61.2% without it, for 0.06 ns of clk_smp WNS at placement.

A lane's input registers, capture packing and ``lo_phase`` register sit near its ``rx_in`` and ``tx_out`` pins at the west edge, its ``rx_out`` and ``tx_in`` registers at the east edge, and its FIFO and rotator spread between them. The part of a region west of the channel cannot hold its lanes (region 0's west part is 173,400 um\ :sup:`2` against about 250,000 um\ :sup:`2` of lanes and capture), so no more than that is asked of the placement. Lane hauls run west to east on Metal3 and Metal5, and the beam-sum bus south to north in the central channel on Metal2 and Metal4, so the two cross at right angles on different layers. The element pins on the west and east edges lie level with their element's lane band, element 0 lowest, with each element taking an equal share of the band's height. They use Metal5 as well as Metal3, because the two elements of an outer band have 90 pins on each edge in its 94.5 um, less 20 um kept clear at the corner. The beam-sum bus enters on the south edge and leaves on the north edge inside the channel. Stage 1 is placed by hand in the foot of pair row 1's channel and stage 2 at the channel's north end. AHB-Lite, the frame inputs and the test ports are on the north edge. Every data port has a buffer beside it, so that no port meets logic directly.

Power
-----

Metal1 follow-pin rails are strapped up to TopMetal1, which carries the block's supply pins. Metal5 straps cross the SRAMs' Metal4 supply pins. TopMetal2 is left to the chip. The static drop is at most 3% of the supply on each rail.

Size
----

The planned size is the measured one, 66,102 standard cells after synthesis with ``LAG_LANES`` = 6. The figure is the floorplan stage's count in route-8 (``floorplan_cells.txt``), on the RTL frozen at 5c924c7 with the one later change of 4115693, and comes with 1.186 mm\ :sup:`2` of cells beside 0.660 mm\ :sup:`2` of memories. The count leaves out the 60,105 buffers that ABC and ``insbuf`` leave in the synthesized netlist of 121,025 cells, which the floorplan stage removes. It includes 5,184 tie cells, because that stage gives every constant input its own tie cell. Of these, 3,667 hold the reset pin of a register that has no reset, 1,471 tie off the memories' BIST, bit-mask and delay inputs, and 46 serve other constant inputs. The remaining 60,918 cells are logic.

The breakdown by unit comes from a second synthesis of the same RTL (as in commit 5fe0e11) with the module hierarchy kept. It ran Yosys 0.69 as ``flow/synth.tcl`` does, except that ``read_slang`` was given ``--keep-hierarchy`` and ``synth`` no ``-flatten``, so ABC mapped each module on its own. ``stat`` counted each module with the slow Liberty after the unnamed buffers that ABC and ``insbuf`` leave had been taken out, as the floorplan stage does. Every instance stays a module of its own, so a unit's figures cover all its instances. Areas are standard-cell areas.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - area (um\ :sup:`2`)
     - registers
   * - element lanes
     - 8
     - 32,263
     - 518,998
     - 5,512
   * - alignment FIFOs, in the lanes
     - 8
     - 8,953
     - 205,473
     - 3,128
   * - rotators, in the lanes
     - 8
     - 21,438
     - 264,812
     - 1,656
   * - rest of the lanes
     - 8
     - 1,872
     - 48,713
     - 728
   * - configuration banks
     - 1
     - 5,560
     - 107,074
     - 1,449
   * - capture, memories apart
     - 8
     - 2,064
     - 80,327
     - 1,512
   * - probe
     - 1
     - 829
     - 9,066
     - 57
   * - correlator, lag lanes apart
     - 1
     - 6,802
     - 105,099
     - 1,115
   * - lag lanes
     - 6
     - 4,278
     - 55,684
     - 420
   * - peak search
     - 1
     - 5,061
     - 56,455
     - 320
   * - result memory interface
     - 1
     - 237
     - 8,158
     - 151
   * - solver, with its CORDIC
     - 1
     - 8,157
     - 165,570
     - 2,329
   * - sequencer
     - 1
     - 634
     - 17,612
     - 300
   * - engine reset synchronizers
     - 24
     - 96
     - 3,005
     - 48
   * - AHB slave
     - 1
     - 3,551
     - 74,179
     - 1,109
   * - beam-sum bus
     - 1
     - 388
     - 18,937
     - 386
   * - clocks
     - 1
     - 23
     - 617
     - 8
   * - frame marker
     - 1
     - 28
     - 1,372
     - 28
   * - top level and the ``hclk`` reset synchronizer
     - 1
     - 7
     - 151
     - 2
   * - total
     -
     - 69,978
     - 1,222,301
     - 14,746

The lanes take 46% of the cells and their rotators alone 31%. The correlator with its lag lanes follows with 16%, the solver with 12% and the configuration banks with 8%.

The hierarchical netlist has 69,978 cells, 81 of them tie cells (one in each module that needs one), against 66,102 with 5,184 tie cells in the flattened netlist. Without the tie cells that is 69,897 logic cells against 60,918 (14.7% more), and 1.222 mm\ :sup:`2` against 1.149 mm\ :sup:`2` (6.3% more). ABC sees each module alone, with its ports as fixed boundaries, so it cannot share or restructure logic across modules and maps to more small gates (13,685 ``sg13g2_nand2_1`` against 7,577). The hierarchical netlist also keeps 14,746 registers against 14,706, because equal or constant registers in different modules are merged or removed only once the design is flattened. The flattened count is the planned size. Its combinational cells carry no module names, so it has not been broken down by unit, and the shares above are those of the hierarchical synthesis.

Verification plan
-----------------

The top-level testbench ``tb/masthead_pac_tb.sv`` drives the block from its pins and compares every output with its own reading of :doc:`interface` in every ``clk_smp`` cycle: the lanes, ``lo_phase``, ``pt_out``, the probe, and every AHB response with its wait states. A run is selected by ``+test=NAME``, and every run is listed in ``design.json``, so ``signoff run`` repeats all of them on the RTL and on both netlists. The minimum reset lengths of `Resets`_ are applied as ``rst_smp_n`` low for exactly 4 ``clk_smp`` cycles, and as ``ahb_hresetn`` low over exactly two rising edges of ``hclk`` and released after the second.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - reset case
     - bench run
     - checked
   * - ``rst_smp_n`` alone
     - ``resets``, ``ahb``
     - lanes, ``pt_out`` and ``lo_phase`` are zero from the first edge in reset, the engine is idle afterwards, and the AHB registers keep their values (``ahb`` holds the reset for 40 cycles while the engine is armed)
   * - ``ahb_hresetn`` alone
     - ``resets``, ``rerun``
     - the registers return to their reset values, while the lanes and the configuration in force carry on
   * - ``rst_smp_n`` during an AHB transfer
     - ``resets``
     - a capture or RESULT read ends with ERROR or with the right word, and the next read returns its own word
   * - ``ahb_hresetn`` during an AHB transfer
     - ``resets``
     - the transfer is abandoned, and the first transfer after the reset returns its own word, not the abandoned one
   * - ``rst_smp_n`` during a calibration run
     - ``resets``
     - a run reset after its first capture and one reset as round 1 begins: the engine is idle, the registers keep their values, and round 0's captures and results read back as the model gives them
   * - ``ahb_hresetn`` during a calibration run
     - ``rerun``
     - one reset in round 16 and one in the solve of the second run: the run carries on, its 256 result words match the model and its solution is applied at the next release
   * - ``rst_smp_n`` during a handshake
     - ``resets``, ``handshakes``
     - capture and RESULT reads as above; an APPLY or START in flight is abandoned, the engine is idle, and the next command goes through and takes effect
   * - ``ahb_hresetn`` during a handshake
     - ``resets``, ``handshakes``
     - a read in flight runs to its end unseen; an accepted APPLY is delivered and applied at the next release with the configuration written before it, and an accepted START arms the engine
   * - ``ahb_hresetn`` at the edge that accepts an APPLY waiting behind others
     - ``apply_dropped``
     - APPLY, an ELEMENT write, a second APPLY, another write and a third APPLY back to back, the reset falling 0.3, 4.6 or 8.7 ns after the edge that ends the third APPLY's address phase: the next release puts the second APPLY's registers in force and not the dropped third's
   * - an access in the first ``hclk`` cycle after ``ahb_hresetn``
     - ``resets``, ``handshakes``
     - register writes and reads, and capture and RESULT reads, answered as outside reset
   * - an access in the first ``hclk`` cycle after ``rst_smp_n``
     - ``resets``, ``handshakes``
     - START or APPLY gets ERROR, since ``SMP_READY`` is still low
   * - ``rst_smp_n`` at minimum length
     - ``resets``, ``handshakes``
     - every ``rst_smp_n`` of these two runs
   * - ``ahb_hresetn`` at minimum length
     - ``resets``, ``handshakes``, ``rerun``
     - every ``ahb_hresetn`` of ``handshakes``, those of the read sweeps and the first with ``rst_smp_n`` in ``resets``, and the one in the rounds of ``rerun``; the others are held over two or three rising edges
   * - both resets at minimum length together
     - ``resets``
     - a register write and read in the first cycle, then reset values; then both resets again at six relative phases over one ``hclk`` cycle, with ``ahb_hresetn`` over two or three rising edges
   * - a random start state
     - ``resets``
     - inputs and bus toggle at random with both resets high before the first reset, from register contents that Verilator sets at random for the run's seed. The netlists repeat every run from three random starts and from all ones
   * - a reset at every cycle of a handshake
     - ``resets``, ``handshakes``
     - each reset swept in steps shorter than one ``hclk`` cycle from the CAPSEL write in front of a capture read (``clk_smp2``), and from the address phase of a RESULT read (``clk_smp4``), to four cycles past the read's end; each reset in each of the 16 ``hclk`` cycles after an APPLY or a START, which outlasts the four synchronizer passes of a four-phase handshake into ``clk_smp``
   * - a reset while the solver writes its results into the AHB registers
     - not covered
     - the resets of ``rerun`` fall in the rounds and early in the solve
   * - ``rst_smp_n`` in test mode
     - ``ahb``
     - released halfway between two ``scan_clk`` edges with ``scan_en`` low: the lanes take their inputs from the first edge after the release, all eight alike, and a transmit marker in the tenth cycle releases every lane three edges later

Every case passes on the RTL (runs/rtl-2.rst, runs/tb-5.rst for the one in test mode, runs/rtl-8.rst for the RTL of 2f6d21c and runs/rtl-9.rst for that of f5ff497), among them an APPLY met by ``ahb_hresetn`` 0.5 ns after the clock edge that ends its data phase, which applied the registers' reset values while the snapshot was taken as the request left.

``rerun`` ends with an APPLY after its second solution. The release that applies the solution is met by ELEMENT0 writes about every three ``hclk`` cycles, and each must get ERROR when its address phase ends up to T + 4H after the release edge and OKAY from T + 5H on (Crossings in :doc:`interface`). Once one is accepted, a configuration with new delays and pairs, and an LO code that differs from the solution in every element, is written and applied, and the next release must put it in force. The lanes and ``lo_phase`` are compared with the solution after the applying release (a receive frame) and with the new configuration after the next two releases (receive, then transmit). An APPLY cannot reach the sample side while a solution is pending or in the cycle of the release that applies it, because APPLY is refused until SOLUTION_PENDING has fallen, so no bench run drives that case.

``silent`` and ``fade`` run one calibration on an impaired channel from ``tests/cases`` and apply its solution. In ``silent`` receiver 3 delivers only zero samples and receiver 6 only invalid ones. In ``fade`` element 2's transmitter fades to noise level in tone 0 and element 5's receiver in tone 3. The result words (from word 64 on by their low half), STATUS, two capture words of each buffer and the solution are compared with the model, and every transmit and receive path that the case leaves working must lie within 3 LSB of the pair that aligns it with element 0's and arrive in the same cycle. ``start_marker`` places the marker so that the release that begins the run is the first that takes START, and reads STATUS back to back from R + T. ``round_length`` measures the round from one probe start on ``tx_out`` to the next at CAPTURE.OFFSET 63 and 0, and ``make bench-lanes`` repeats it on copies of the top level built with 8 and 10 lag lanes. ``apply_dropped`` checks the lanes and ``lo_phase`` after that release against the second APPLY's registers, with the dropped APPLY's as the only other outcome that the checkers accept, so a release that took the third APPLY fails by name.

``ahb`` ends its test-mode sequence with ``rst_smp_n`` low for four ``scan_clk`` cycles, released halfway between two edges, while both inputs of every lane take a new random word in each cycle. Because the reset synchronizers pass ``rst_smp_n`` straight through in test mode (Modes), every lane takes the input of the first cycle after the release, and its output leaves 6 cycles later with the reset pair. The direction that a lane carries before its first marker is not specified, so each port must carry either every valid input from that first cycle on or no word at all, and all eight lanes must agree. A lane whose reset still passed through its synchronizer would lose the first two inputs and fail that check. A transmit marker in cycle 10 must then release every lane at the edge that closes cycle 13, after which ``rx_out`` is invalid and ``tx_out`` carries the inputs from cycle 12 on. ``lo_phase`` must read 0 throughout. No marker is driven in the first two cycles after the release, because Frame release in :doc:`interface` gives that rule for the synchronized reset alone.

The four-state reset simulation (``scripts/reset_xsim.py``, ``tests/xsim/README.rst``) starts the synthesized and the final netlist from unknown inputs and register contents, applies both resets together at their minimum lengths, and checks that no output is unknown afterwards.
