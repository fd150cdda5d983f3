Masthead-PAC interface
======================

This document gives every port and register of ``masthead_pac`` fully enough to verify the block from its pins. Clock relationships, pipelines and the floorplan are in :doc:`specification`.

Conventions
-----------

A cycle is one ``clk_smp`` period (*T*) unless another clock is named, and *H* is one ``hclk`` period. Port cycle *c* is the cycle whose closing ``clk_smp`` edge samples the inputs; an output written at that edge is seen during cycle *c+1*. Element *k* owns bits ``[10k+9:10k]`` of each I and Q bus, bit *k* of each valid bus and bits ``[3k+2:3k]`` of ``lo_phase``. Samples are 10-bit two's complement. Angles are binary angles of 16 bits, in which 65,536 is one turn.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - function
   * - ``clk_smp``
     - in
     -
     - Sample clock, 184.32 MHz. The block divides it by 2 and 4 internally.
   * - ``rst_smp_n``
     - in
     - async
     - Reset of the three sample domains, active low, asserted asynchronously. Minimum low time 4 cycles.
   * - ``rx_in_i``, ``rx_in_q``, ``rx_in_valid``
     - in
     - clk_smp
     - Receive samples from the converters.
   * - ``tx_out_i``, ``tx_out_q``, ``tx_out_valid``
     - out
     - clk_smp
     - Transmit samples to the converters. During a calibration run they carry the probe.
   * - ``lo_phase[23:0]``
     - out
     - lo_clk
     - LO divider-phase code of each element, 3 bits each. Changes only on a rising edge of ``lo_clk``, except that ``rst_smp_n`` clears it at once.
   * - ``lo_clk``
     - out
     -
     - The internal clk_smp4 (46.08 MHz), forwarded with ``lo_phase``. Held low while ``rst_smp_n`` is low, it rises first at the third ``clk_smp`` edge after ``rst_smp_n`` rises.
   * - ``tx_in_i``, ``tx_in_q``, ``tx_in_valid``
     - in
     - clk_smp
     - Transmit samples from the beamformer.
   * - ``rx_out_i``, ``rx_out_q``, ``rx_out_valid``
     - out
     - clk_smp
     - Receive samples to the beamformer.
   * - ``pt_in[191:0]``
     - in
     - clk_smp
     - Beam-sum bus from the south neighbour.
   * - ``pt_out[191:0]``
     - out
     - clk_smp
     - ``pt_in`` delayed by exactly 2 cycles.
   * - ``frame_marker``
     - in
     - clk_smp
     - High for one cycle at the start of a frame.
   * - ``frame_tx``
     - in
     - clk_smp
     - Direction of the frame that the marker starts, sampled with ``frame_marker``: 0 receive, 1 transmit.
   * - ``hclk``, ``ahb_*``
     - 
     - hclk
     - AHB-Lite slave, 32 bits, 12-bit byte address. ``ahb_hresetn`` is asserted asynchronously and deasserted synchronously to ``hclk``; minimum low time 2 ``hclk`` cycles.
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     -
     - scan_clk
     - Test access. ``test_mode`` must be low in functional use. ``scan_en`` has no effect while ``test_mode`` is low, and ``scan_out`` is then low.

All outputs are registered. No output is unknown once both resets have been asserted together for their minimum length.

Element lanes
-------------

Each element lane carries one direction at a time. A frame marker selects the direction and applies the delay and coefficient pair of that direction.

Frame release
~~~~~~~~~~~~~

A marker in port cycle *m* releases every lane at the edge that closes cycle *m+3* (the release edge). The first sample of the new frame is the one at the input port in cycle *m+2*. From the release edge on:

* the lane carries ``rx_in`` to ``rx_out`` when the frame is a receive frame, and ``tx_in`` to ``tx_out`` when it is a transmit frame. The port of the other direction carries valid low and I and Q zero.
* the delay ``D`` and the coefficient pair of the frame's direction are taken from the configuration in force.
* on a change of direction, every word of the old direction still in the lane (FIFO, FIFO output register, the three rotator stages and both output registers) is marked invalid. No word of the old direction leaves on either port after the release edge.
* without a change of direction, words in flight continue. Where ``D`` changes from *D*\ :sub:`old` to *D*\ :sub:`new`, output cycle *o* carries the input of cycle *o - 6 - D*\ :sub:`old` up to cycle *m+7* and the input of cycle *o - 6 - D*\ :sub:`new` from cycle *m+9* on. Cycle *m+8* carries the input of cycle *m+2* when *D*\ :sub:`new` is 0, that of cycle *m+2 - D*\ :sub:`old` when both delays are above 0, and, when *D*\ :sub:`old` is 0, either an invalid word or an earlier input of that direction, which one is free. A longer delay therefore repeats samples of the old frame and a shorter one skips them.
* a new coefficient pair applies to every word that enters the first rotator stage after the release edge.

A marker while the previous frame's release is still pending (within 3 cycles) is a protocol error of the source. The block then releases on the later marker's schedule as well, and both releases are carried out.

After ``rst_smp_n`` rises, a marker in a port cycle that closes at the first or second ``clk_smp`` edge is ignored. Markers from the third edge on are taken, and their releases put the reset configuration in force until an APPLY is delivered. The lanes take their inputs from the port cycle that closes at the fifth edge.

Latency and arithmetic
~~~~~~~~~~~~~~~~~~~~~~

A valid input sample at port cycle *c* leaves at the output port in cycle *c + 6 + D*, for ``D`` from 0 to 15, in both directions. Invalid samples leave as valid low with I and Q zero. With the coefficient pair (*C*, *S*), 8-bit two's complement, the output is

.. math::

   I_o = \mathrm{sat}_{10}\left(\left\lfloor \frac{I C - Q S + 64}{128} \right\rfloor\right), \qquad
   Q_o = \mathrm{sat}_{10}\left(\left\lfloor \frac{I S + Q C + 64}{128} \right\rfloor\right)

where sat\ :sub:`10` clamps to -512 and 511. The reset configuration, in force and next after ``rst_smp_n``, has delays 0, pairs (127, 0) and LO codes 0.

LO divider phase
~~~~~~~~~~~~~~~~

``lo_phase`` shows the LO codes in force. Each rising edge of ``lo_clk`` takes the codes that were in force one cycle before it, so a code that a release applies appears at the first rising edge of ``lo_clk`` at least one cycle after the release edge, 1 to 4 cycles after it. Codes that a second release replaces before then never appear. The codes are defined so that code *c* adds *c* x 45 degrees to the element's transmit path and subtracts *c* x 45 degrees from its receive path, as a divider phase does at the mixers. The calibration keeps element 0's code and moves the others.

Beam-sum bus
~~~~~~~~~~~~

``pt_out`` in cycle *c + 2* equals ``pt_in`` in cycle *c*. Both stages are cleared by ``rst_smp_n``. After ``rst_smp_n`` rises, ``pt_out`` carries ``pt_in`` from the port cycle that closes at the fifth ``clk_smp`` edge, and 0 before it.

Calibration
-----------

Software starts a run with ``CTRL.START``. The run begins at the first release edge that START reaches in time (see Crossings) and measures 32 rounds, tone by tone (round *n* uses tone *n* div 8 and transmitter *n* mod 8). It then solves for new codes, coefficients and delays, and waits with them until the next release edge, which applies them. The release that begins the run first puts any pending solution or APPLY in force. From then on no delay, coefficient or LO code changes until the release that applies the run's solution.

The run takes ``SEED``, ``TONE``, ``CAPTURE`` and ``SOLVE`` as they stand when START reaches the sample side. These registers are locked from the hclk edge that accepts START, so the run uses the values written before START. An ``ahb_hresetn`` after the accepting edge gives the run the reset values only when START still waits behind another command at the first hclk edge after the reset falls, and leaves the run's settings alone otherwise. The registers read their reset values once the handshake ends. A START whose accepting edge sees ``ahb_hresetn`` low is dropped.

Round
~~~~~

In a round, transmitter *t* sends the probe on ``tx_out`` of element *t*, from the round's probe start until its capture ends. From port cycle *m+5* of the marker that begins the run until the cycle after MEAS_DONE is set, ``tx_out`` carries nothing else. Every other word is valid low with I and Q zero, and the words of a transmit frame are dropped. ``rx_out`` is not affected by a run. Probe sample *j* (the probe start is *j* = 0) is

.. math::

   I_p = 2(a_j C_{p(j)} - b_j S_{p(j)}), \qquad Q_p = 2(a_j S_{p(j)} + b_j C_{p(j)})

where *a*\ :sub:`j` and *b*\ :sub:`j` are +1 or -1 from two PRBS bits (bit value 1 gives -1, *a* first), and *C* and *S* are the tone table, :math:`C_k = \mathrm{round}(127 \cos(2\pi k/16))`, :math:`S_k = \mathrm{round}(127 \sin(2\pi k/16))`, indexed by the top four bits of :math:`p(j) = (\mathrm{TONE}_k \cdot j) \bmod 2^{16}`. The PRBS is a 15-bit Fibonacci register for :math:`x^{15} + x^{14} + 1`: each step shifts left and enters bit 14 XOR bit 13 as bit 0, which is also the output bit. It is loaded with ``SEED`` (0 is taken as 1) at each probe start and steps twice a sample.

All eight receivers capture 512 consecutive ``rx_in`` samples, starting with the sample at the input port exactly ``CAPTURE.OFFSET`` cycles after the cycle in which probe sample 0 is at the ``tx_out`` port. A sample is captured whatever its valid bit, before the FIFO, so the delays and coefficients in force do not affect a measurement.

Each receiver *r* and lag lane *l* (0 to ``LAG_LANES`` - 1) forms

.. math::

   X_l = \sum_{n=0}^{511} v_n \, (x_n \cdot \overline{q_{\,n + \mathrm{OFFSET} - \mathrm{BASE} - l}})

with :math:`q_j = a_j + i b_j` for *j* >= 0 and 0 for *j* < 0, *v*\ :sub:`n` the captured valid bit and *x*\ :sub:`n` the captured sample derotated by the tone at its probe index:

.. math::

   \Re x_n = \left\lfloor \frac{I_n C_{p(n+\mathrm{OFFSET})} + Q_n S_{p(n+\mathrm{OFFSET})}}{128} \right\rfloor, \qquad
   \Im x_n = \left\lfloor \frac{Q_n C_{p(n+\mathrm{OFFSET})} - I_n S_{p(n+\mathrm{OFFSET})}}{128} \right\rfloor

The peak lag is the lowest *l* of largest magnitude :math:`m_l = \max(|\Re X_l|, |\Im X_l|) + \lfloor \min(|\Re X_l|, |\Im X_l|)/2 \rfloor`. The quality is :math:`\min(4095, \lfloor 16 m_{peak} (L-1) / \sum_{l \ne peak} m_l \rfloor)`, 0 where :math:`m_{peak}` is 0, and 4095 where only the sum of the others is 0. The result word at address *64k + 8t + r* of the result memory is

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:40
     - :math:`\Re X` at the peak lag, 24-bit two's complement
   * - 39:16
     - :math:`\Im X` at the peak lag
   * - 15:12
     - peak lag *l*
   * - 11:0
     - quality

A peak at lag 0 or at ``LAG_LANES`` - 1 sets ``STATUS.EDGE_PEAK``. The round's loop delay is ``BASE`` + *l*, counted from ``tx_out`` to ``rx_in`` in cycles.

A round lasts at most 4,800 cycles at any ``OFFSET`` from 0 to 63, measured from its probe start on ``tx_out`` to the next round's probe start, and for the last round to ``STATUS.MEAS_DONE``. Round 0 starts 8 to 12 cycles after the release edge that begins the run, so that the run's LO codes are already on ``lo_phase``.

Capture words
~~~~~~~~~~~~~

Each capture word holds two samples, the earlier in bits 23:0 and the later in bits 47:24. Within a sample, bits 9:0 are I, 19:10 Q, 20 valid, 21 I clip (I is -512 or 511), 22 Q clip and 23 first (set only on the first sample of the capture). Word *w* holds samples *2w* and *2w+1*.

Solve
~~~~~

For each tone *k*, link (*t*, *r*) with *t* /= *r* is used when its quality is at least ``SOLVE.THRESHOLD`` and above 0. Its phase is compensated for the round's loop delay, :math:`\theta_{tr} = \arg X + \mathrm{TONE}_k (\mathrm{BASE} + l)`, and reduced to a unit phasor. Alternating least squares then fits a transmit phasor :math:`a_t` and a receive phasor :math:`b_r` per element, starting from all :math:`b_r = 1` and repeating ``SOLVE.ITERATIONS`` times (0 means 8):

.. math::

   a_t = \mathrm{unit}\Big(\sum_{r} u_{tr}\,\overline{b_r}\Big), \qquad
   b_r = \mathrm{unit}\Big(\sum_{t} u_{tr}\,\overline{a_t}\Big)

over used links. unit(0) is no phasor: a tone in which element *e* or element 0 has no used link on one side adds no term to :math:`A_e` or :math:`B_e`, and gives no slope correction if it is tone 0 or tone 3. An element keeps its pair on a side whose angle has no term, and its code when that is the receive side. It keeps its delay on a side whose part has no link pair, and that part takes no part in the maximum.

Each element's transmit angle :math:`A_t` and receive angle :math:`B_r` are the angles of the four tones' phasors referred to element 0 (:math:`a_t \overline{a_0}`, :math:`b_r \overline{b_0}`) and summed over the tones.

From these the solver writes:

.. list-table::
   :header-rows: 1

   * - result
     - value
   * - LO code of element *e*
     - :math:`(c_e + \delta_e) \bmod 8`, with :math:`c_e` the code in force at the run's release and :math:`\delta_e = \mathrm{round}(B_e / 45^\circ)`; :math:`\delta_0 = 0`
   * - receive pair of element *e*
     - :math:`127\,e^{-i\rho_e}` rounded, with :math:`\rho_e = B_e - 45^\circ \delta_e`
   * - transmit pair of element *e*
     - :math:`127\,e^{-i\tau_e}` rounded, with :math:`\tau_e = A_e + 45^\circ \delta_e`
   * - receive delay of element *e*
     - :math:`\max_j R_j - R_e`, with :math:`R_e` the element's receive part of the loop delays
   * - transmit delay of element *e*
     - :math:`\max_j T_j - T_e` likewise

The loop delays :math:`\mathrm{BASE} + l_{tr}` of the used links of all tones are split into transmit parts :math:`T_t` and receive parts :math:`R_r` relative to element 0, each the rounded mean of the differences :math:`d_{tr} - d_{t0}` (for *R*) and :math:`d_{tr} - d_{0r}` (for *T*) over the links that give them. The phase slope across the tones then corrects each part by the rounded fraction :math:`(\arg(\text{tone 3}) - \arg(\text{tone 0})) \cdot \mathrm{SLOPE} / 2^{20}` samples, where ``SLOPE`` is set by software to :math:`2^{20} / (\mathrm{TONE}_0 - \mathrm{TONE}_3)`. Delays are clamped to 0 to 15. An element with no used link in any tone keeps its code, pairs and delays. ``STATUS.EXCLUDED`` counts the links that EXCLUDED_LO/HI mark.

The solution is exact to within the rounding of the solver's arithmetic. Coefficients are within 3 LSB of the rounded ideal, codes and delays are exact for a channel whose phases are at least 5 degrees from a rounding boundary. The 3 LSB hold where rounding each link angle to 10 bits moves the ideal by under 0.5 degree. Elsewhere a coefficient lies within four times that movement, and a fit that amplifies the solver's rounding past 15 degrees is not bounded.

Registers
---------

All registers are 32 bits wide at word-aligned byte addresses. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x50AC_0100
   * - 0x004
     - CTRL
     - WO
     - [0] START, [1] APPLY. Write 1 to act; reads 0.
   * - 0x008
     - STATUS
     - RO
     - [0] ARMED, [1] RUNNING, [2] MEAS_DONE, [3] SOLVING, [4] SOLUTION_PENDING, [5] APPLIED, [6] APPLY_PENDING, [7] SMP_READY, [8] EDGE_PEAK, [9] ALIGN_ERROR, [10] CLIP, [23:16] EXCLUDED, [31:24] LAG_LANES
   * - 0x00C
     - SEED
     - RW
     - [14:0] PRBS seed, reset 0x0001
   * - 0x010 + 4k
     - TONE0..TONE3
     - RW
     - [15:0] phase step per sample. Reset 0x0000, 0x1000, 0x2000, 0x3000
   * - 0x020
     - CAPTURE
     - RW
     - [5:0] OFFSET, reset 16; [15:8] BASE, reset 0
   * - 0x024
     - SOLVE
     - RW
     - [11:0] THRESHOLD, reset 64; [18:16] ITERATIONS, reset 4; [31:20] SLOPE, reset 0
   * - 0x028, 0x02C
     - EXCLUDED_LO, EXCLUDED_HI
     - RO
     - bit 8t+r set when link (t, r) was left out in some tone of the last solve. Reset 0
   * - 0x040 + 4e
     - ELEMENT0..7
     - RW
     - [3:0] receive delay, [7:4] transmit delay, [10:8] LO code. Reset 0
   * - 0x060 + 4e
     - RXPAIR0..7
     - RW
     - [7:0] C, [15:8] S, reset 127, 0
   * - 0x080 + 4e
     - TXPAIR0..7
     - RW
     - [7:0] C, [15:8] S, reset 127, 0
   * - 0x100
     - CAPSEL
     - RW
     - [7:0] word, [10:8] buffer. Reset 0
   * - 0x104
     - CAPDATA_LO
     - RO
     - reads capture word CAPSEL, bits 31:0, and latches bits 47:32
   * - 0x108
     - CAPDATA_HI
     - RO
     - [15:0] bits 47:32 latched by the last CAPDATA_LO read that ended with OKAY. Reset 0
   * - 0x800 + 8a + 4h
     - RESULT
     - RO
     - result word *a* (0 to 255), low half for *h* = 0, high half for *h* = 1

STATUS bits 0 to 6 describe the engine. ARMED is set from the hclk edge that accepts START until the release that begins the run, RUNNING from that release until the last round's last result, SOLVING from then until the solution is in the element registers, and SOLUTION_PENDING from the end of the solve until the release that applies the solution. Each of these changes on the same sample edge as the next, so from an accepted START until the applying release at least one of them reads 1. SOLVING and SOLUTION_PENDING can both read 1 for one hclk cycle. MEAS_DONE is set with SOLVING and reads 1 until the next START is accepted. APPLIED is set by the release that applies a solution and reads 1 until the next START is accepted. When START was accepted with SOLUTION_PENDING set, that release also begins the new run, so APPLIED reads 1 through that run. APPLY_PENDING reads 1 from the hclk edge that accepts APPLY until the release that applies it has reached STATUS and the APPLY's handshake has ended, at least 8 hclk cycles after acceptance.

SMP_READY is high when all three sample domains are out of reset as seen from ``hclk``. EDGE_PEAK, ALIGN_ERROR (a capture word 0 without its first flag, or another word with one) and CLIP (a clipped sample was captured) are set during the rounds. Like MEAS_DONE they read 0 from the edge that accepts START. STATUS.EXCLUDED and EXCLUDED_LO/HI change only when a solution is copied into the element registers. START leaves them alone.

Bits that change on one sample edge change together in STATUS. ``ahb_hresetn`` leaves bits 0 to 10 as they are, because they follow the sample side, and clears EXCLUDED. ``rst_smp_n`` clears bits 0 to 10 from the second hclk edge after it falls and leaves EXCLUDED alone.

Transfers
~~~~~~~~~

A transfer is a NONSEQ or SEQ with ``ahb_hsel`` and ``ahb_hready`` high. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are accepted and ignored. The slave answers with OKAY, or with the two-cycle ERROR response, in these cases:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - transfer
     - response
   * - ``ahb_hsize`` other than word, or an address not word-aligned
     - ERROR, no effect
   * - an address not in the map, or a write to a read-only register
     - ERROR, no effect
   * - a write to SEED, TONE, CAPTURE, SOLVE, ELEMENT, RXPAIR or TXPAIR, or APPLY, while locked (ARMED, RUNNING, SOLVING or SOLUTION_PENDING)
     - ERROR, no effect
   * - START while ARMED, RUNNING or SOLVING
     - ERROR, no effect
   * - START or APPLY while SMP_READY is low
     - ERROR, no effect
   * - a read of CAPDATA_LO or RESULT while SMP_READY is low
     - ERROR
   * - a read of CAPDATA_LO or RESULT that reaches its memory while the engine is running or solving
     - ERROR; the memory is not accessed
   * - every other transfer
     - OKAY. Writes have zero wait states, except CTRL writes while locked or while SMP_READY is low, which take one because the outcome depends on the write data. Register reads take exactly one wait state. CAPDATA_LO and RESULT reads wait for the memory

The test for an engine in progress is made in the memory's own clock domain in the cycle that would start the access, so a read that meets the start of a run either completes before the first capture write or is refused. START is accepted while SOLUTION_PENDING is set. The release then applies the pending solution and begins the new run on the same edge, and the new run takes the codes just applied as its base.

START or APPLY is accepted at the hclk edge that ends the CTRL write's data phase, or its wait state when it has one. A transfer in the first hclk cycle after ``ahb_hresetn`` rises is accepted.

A write to ELEMENT, RXPAIR or TXPAIR changes only the register. APPLY takes a snapshot of all of them as they were at the hclk edge that accepts it, its request carries that snapshot to the lanes' next configuration, and the next release puts that configuration in force. A write accepted after APPLY is not included, even when the APPLY waits behind another command. An APPLY accepted while an earlier one still waits for the handshake replaces the earlier one's snapshot, and the two reach the sample side as one command. A dropped APPLY leaves that snapshot as it was. Each APPLY replaces the next configuration. At the end of a solve the solver's results are held as the pending solution and written to these registers and to EXCLUDED_LO/HI at one hclk edge, before SOLVING reads 0.

Crossings
~~~~~~~~~

Commands, status and memory reads cross between ``hclk`` and the sample clocks. The figures below are those of RTL simulation, in which a two-register synchronizer always takes two edges of its destination clock. In silicon it can take one more, which adds one period of that clock to each upper bound. A decision of the slave (lock, refusal, STATUS value) is made at the hclk edge that ends the address phase for a write, and at the edge that ends the wait state for a register read or a CTRL write with a wait state.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - crossing
     - timing
   * - START or APPLY accepted at hclk edge *A*, command handshake idle
     - The request leaves at *A + H*. A release edge up to *A + H + 4T* leaves the command for a later release. A release edge from *A + H + 5T* on takes it, so the run begins or the APPLY is put in force there.
   * - START or APPLY accepted while another command is in the handshake
     - The request leaves when that handshake has ended, at most *11H* after the earlier request left. Commands reach the sample side in the order they were accepted.
   * - a change of engine or configuration state at ``clk_smp`` edge *t*
     - Decisions at hclk edges up to *t + T + 4H* see the old state, and from *t + T + 5H* on the new one.
   * - ``rst_smp_n`` rises
     - SMP_READY rises at the second hclk edge after the 11th ``clk_smp`` edge that follows. It falls at the second hclk edge after ``rst_smp_n`` falls.

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

The bench column says whether the testbench (``tb/masthead_pac_tb.sv``) drives the case and compares its outcome.

.. list-table::
   :header-rows: 1
   :widths: 32 50 18

   * - requests
     - outcome
     - bench
   * - **Memories**
     -
     -
   * - AHB read of a memory window against the engine
     - The engine wins. The read gets ERROR and the memory is untouched.
     - checked
   * - memory read issued while ARMED, against the release that begins the run
     - The read completes with the word as it was before the run, before the first capture write, or gets ERROR.
     - checked
   * - memory read at the end of a run
     - ERROR while STATUS shows RUNNING. While it shows SOLVING, ERROR, or OKAY once the solve has ended on the sample side. OKAY once ARMED, RUNNING and SOLVING read 0.
     - partly, reads while SOLVING only
   * - memory contents after a run
     - Each capture buffer holds its receiver's capture of round 31. The result memory holds the words of all 32 rounds.
     - checked
   * - memory contents after a run cut short by ``rst_smp_n``
     - Nothing is cleared. The result words of the rounds completed are the new ones and the rest are those of the previous run. The capture buffers hold the words written up to the reset, so a capture cut in its middle leaves words of two rounds.
     - partly, not a cut within a capture
   * - CAPDATA_LO read that gets ERROR or is ended by a reset
     - CAPDATA_HI keeps its value.
     - not checked
   * - CAPDATA_HI before any CAPDATA_LO read, or after ``ahb_hresetn``
     - Reads 0.
     - partly, after both resets only
   * - CAPSEL write followed at once by a CAPDATA_LO read
     - The read returns the newly selected word.
     - not checked back to back
   * - CAPDATA_LO read, CAPSEL write, CAPDATA_HI read
     - CAPDATA_HI returns the bits latched by that CAPDATA_LO read.
     - not checked
   * - **Registers and solver**
     -
     -
   * - software write of SEED, TONE, CAPTURE, SOLVE, ELEMENT, RXPAIR or TXPAIR, or APPLY, while locked
     - ERROR, no effect.
     - checked
   * - transfer right after an accepted START (its address phase in START's data phase)
     - Already locked. A STATUS read shows ARMED, and MEAS_DONE, EDGE_PEAK, ALIGN_ERROR and CLIP read 0.
     - not checked back to back
   * - software write of a coefficient against the solver
     - Cannot meet. The lock holds without a gap from the edge that accepts START until SOLUTION_PENDING reads 0 after the applying release.
     - partly, within each state, not at their changes
   * - write or APPLY against the release that ends SOLUTION_PENDING
     - Refused while the decision sees SOLUTION_PENDING (Crossings), accepted after.
     - partly, ELEMENT0 writes only
   * - read of ELEMENT, RXPAIR, TXPAIR or EXCLUDED_LO/HI against the solver's copy
     - All of them change at one hclk edge. A read returns either the previous value or the solution, and the solution once SOLVING has read 0.
     - partly, the values after the solve
   * - SEED, TONE, CAPTURE or SOLVE written just before START
     - The run uses the values written.
     - checked, not back to back
   * - ``ahb_hresetn`` against the run's settings
     - As Calibration gives. The registers read their reset values once the handshake ends.
     - partly, a reset during the solve only
   * - ``ahb_hresetn`` against the solver's copy into the registers
     - If the reset is low at the copy's edge, the copy is lost. The registers read their reset values while the release still applies the solution.
     - not checked
   * - ``ahb_hresetn`` while locked
     - The lock is kept, because it follows the same state as STATUS bits 0 to 6.
     - partly, the lock and MEAS_DONE while SOLVING
   * - ELEMENT, RXPAIR or TXPAIR write just before or just after APPLY
     - A write before APPLY is included and a write after it is not, also when the APPLY waits behind another command (Transfers).
     - not checked
   * - **START**
     -
     -
   * - START while ARMED, RUNNING or SOLVING
     - ERROR, no effect.
     - checked
   * - START while SOLUTION_PENDING
     - Accepted. The release applies the solution first, the run takes the codes just applied as its base, and round 0 starts only once ``lo_phase`` shows them.
     - checked
   * - START while APPLY_PENDING
     - Accepted. The release that begins the run puts the APPLY in force at the same edge. If that release comes between the two commands' arrivals, it puts only the APPLY in force and the run begins at a later release.
     - not checked
   * - START and APPLY in one CTRL write
     - Both are accepted or both refused, and they reach the sample side together. The release that begins the run puts the APPLY in force.
     - not checked
   * - START against SOLVING falling or SMP_READY rising
     - Decided on the state that a STATUS read at the same edge would return (Crossings). START is refused while SOLVING reads 1.
     - not checked
   * - START shortly before a marker
     - Crossings give which release begins the run.
     - not checked
   * - START or APPLY while SMP_READY is low
     - ERROR, no effect.
     - checked
   * - CTRL write with neither bit set
     - OKAY, no effect. One wait state while locked or while SMP_READY is low.
     - partly, not while locked
   * - **APPLY**
     -
     -
   * - APPLY while ARMED, RUNNING, SOLVING or SOLUTION_PENDING
     - ERROR, no effect.
     - checked
   * - APPLY while APPLY_PENDING
     - Accepted. Each APPLY is delivered in turn and replaces the next configuration, except that one accepted while the earlier one still waits for the handshake replaces its snapshot instead (Transfers). A release puts in force the last one that it takes (Crossings).
     - partly, one APPLY behind another in its handshake
   * - APPLY and a release
     - The release takes the configuration that was next before APPLY if APPLY reaches it too late (Crossings). APPLY then takes effect at the following release and APPLY_PENDING stays set until then.
     - partly, the outcome against APPLY_PENDING, not the bounds
   * - **Frame release**
     -
     -
   * - a marker during a run
     - The lanes are released with the configuration already in force. The run's solution waits for the first release after the solve.
     - checked
   * - the solve ending on a release edge
     - A release edge at or before the ``clk_smp`` edge that ends the solve leaves the solution pending, and the first one after it applies the solution.
     - not checked
   * - ``tx_out`` during a run
     - As Round gives.
     - partly, during the rounds
   * - **Resets**
     -
     -
   * - ``rst_smp_n`` during a register transfer
     - Register reads and writes complete as usual. Decisions from the third hclk edge after the reset falls give START, APPLY, CAPDATA_LO and RESULT ERROR and read STATUS bits 0 to 10 as 0. A START or APPLY decided up to the second is answered OKAY and dropped.
     - checked
   * - ``rst_smp_n`` against a START or APPLY in its handshake, or answered OKAY as the reset falls
     - The command is dropped.
     - not checked
   * - ``rst_smp_n`` during a run
     - The run is abandoned. STATUS bits 0 to 10 read 0, and the AHB registers keep their values. The solver's copy is made whole or not at all.
     - checked
   * - ``rst_smp_n`` with a solution or APPLY pending
     - Both are dropped, and the reset configuration is in force and next. The AHB registers keep their values, so software can apply them again.
     - partly, not a pending one
   * - ``rst_smp_n`` during a CAPDATA_LO or RESULT read
     - The read ends with ERROR, or with OKAY and its whole word when it is decided up to the second hclk edge after the reset falls.
     - checked
   * - ``rst_smp_n`` against ``lo_phase`` and ``lo_clk``
     - As Ports gives.
     - partly, ``lo_phase`` only
   * - an access as SMP_READY rises
     - Decided on the SMP_READY that a STATUS read at the same edge would return.
     - not checked
   * - ``ahb_hresetn`` during a transfer
     - The transfer is abandoned. A START or APPLY accepted before the reset is still delivered. The APPLY carries the element registers as they were at its acceptance, because the reset does not clear its snapshot. A START or APPLY whose accepting edge sees the reset low is dropped. A START still waiting behind another command at the first hclk edge after the reset falls gives the run the reset settings.
     - partly, an APPLY dropped at its accepting edge while another waits
   * - ``ahb_hresetn`` during a START or APPLY handshake
     - The crossing runs to its end.
     - not checked
   * - ``ahb_hresetn`` during a CAPDATA_LO or RESULT read
     - The read is abandoned and its crossing runs to its end without loading CAPDATA_HI. The first read after the reset waits for it and returns its own word.
     - checked
   * - ``ahb_hresetn`` alone, or during a run
     - AHB registers return to their reset values. Lanes, the configuration in force and a run in progress continue, and the run's solution is still applied at the release.
     - checked
   * - both resets together for their minimum lengths
     - No output is unknown.
     - checked
   * - **Addresses and transfers**
     -
     -
   * - a write followed at once by a read of the same register
     - The read returns the written value.
     - not checked back to back
   * - a refused write followed by a read
     - The read returns the old value.
     - checked
   * - the other rows of the Transfers table
     - As the table gives.
     - checked

Not checked by the bench
~~~~~~~~~~~~~~~~~~~~~~~~

Beyond the cases marked in the table, the testbench does not drive or compare these rules:

* the words that carry samples of the old frame from cycle *m+8* on where ``D`` changes without a change of direction (Frame release), which it takes as don't care.
* markers in the first cycles after ``rst_smp_n`` rises, and ``lo_clk`` being held low in reset and rising at the third edge.
* LO codes replaced by a second release before they reach ``lo_phase``.
* every bound of the Crossings table but one. The testbench checks that the outcome of an APPLY against a release agrees with APPLY_PENDING, and holds ELEMENT0 writes against the release that ends SOLUTION_PENDING to the bounds for a change of state.
* two APPLYs that wait together behind another command. The testbench checks one APPLY behind another with a register write after each and an ``ahb_hresetn`` that drops a third APPLY, and the unit bench ``tests/unit/pac_ahb_slave_tb.sv`` checks one APPLY behind another with an AHB reset and writes after it.
* SOLVING and SOLUTION_PENDING reading 1 together, APPLIED through a run begun with SOLUTION_PENDING set, APPLY_PENDING after the release that applied it, EXCLUDED across START, and bits changing together in one STATUS read.
