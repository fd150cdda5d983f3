Masthead-PAC interface
======================

This document gives every port and register of ``masthead_pac`` fully enough to verify the block from its pins. Clock relationships, pipelines and the floorplan are in :doc:`specification`.

Conventions
-----------

A cycle is one ``clk_smp`` period unless another clock is named. Port cycle *c* is the cycle whose closing ``clk_smp`` edge samples the inputs; an output written at that edge is seen during cycle *c+1*. Element *k* owns bits ``[10k+9:10k]`` of each I and Q bus, bit *k* of each valid bus and bits ``[3k+2:3k]`` of ``lo_phase``. Samples are 10-bit two's complement. Angles are binary angles of 16 bits, in which 65,536 is one turn.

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
     - LO divider-phase code of each element, 3 bits each. Changes only on a rising edge of ``lo_clk``.
   * - ``lo_clk``
     - out
     -
     - The internal clk_smp4 (46.08 MHz), forwarded with ``lo_phase``.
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
* without a change of direction, words in flight continue. Where ``D`` changes, samples at the frame boundary can be repeated or skipped. A new coefficient pair applies to every word that enters the first rotator stage after the release edge.

A marker while the previous frame's release is still pending (within 3 cycles) is a protocol error of the source. The block then releases on the later marker's schedule as well, and both releases are carried out.

Latency and arithmetic
~~~~~~~~~~~~~~~~~~~~~~

A valid input sample at port cycle *c* leaves at the output port in cycle *c + 6 + D*, for ``D`` from 0 to 15, in both directions. Invalid samples leave as valid low with I and Q zero. With the coefficient pair (*C*, *S*), 8-bit two's complement, the output is

.. math::

   I_o = \mathrm{sat}_{10}\left(\left\lfloor \frac{I C - Q S + 64}{128} \right\rfloor\right), \qquad
   Q_o = \mathrm{sat}_{10}\left(\left\lfloor \frac{I S + Q C + 64}{128} \right\rfloor\right)

where sat\ :sub:`10` clamps to -512 and 511. The reset pair is (127, 0).

LO divider phase
~~~~~~~~~~~~~~~~

``lo_phase`` shows the LO codes in force. A code that a release applies appears on ``lo_phase`` at the first rising edge of ``lo_clk`` after the release edge, which is 1 to 4 cycles after it. The codes are defined so that code *c* adds *c* x 45 degrees to the element's transmit path and subtracts *c* x 45 degrees from its receive path, as a divider phase does at the mixers. The calibration keeps element 0's code and moves the others.

Beam-sum bus
~~~~~~~~~~~~

``pt_out`` in cycle *c + 2* equals ``pt_in`` in cycle *c*. Both stages are cleared by ``rst_smp_n``.

Calibration
-----------

Software starts a run with ``CTRL.START``. The run begins at the next release edge and measures 32 rounds, tone by tone (round *n* uses tone *n* div 8 and transmitter *n* mod 8). It then solves for new codes, coefficients and delays, and waits with them until the next release edge, which applies them. No delay, coefficient or LO code changes while a run is armed, running, solving or waiting to apply.

Round
~~~~~

In a round, transmitter *t* sends the probe on ``tx_out`` of element *t*. All other ``tx_out_valid`` bits are low for the whole run, and ``tx_out`` of element *t* carries the probe from the round's probe start until its capture ends, then valid low. Probe sample *j* (the probe start is *j* = 0) is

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

The peak lag is the lowest *l* of largest magnitude :math:`m_l = \max(|\Re X_l|, |\Im X_l|) + \lfloor \min(|\Re X_l|, |\Im X_l|)/2 \rfloor`. The quality is :math:`\min(4095, \lfloor 16 m_{peak} (L-1) / \sum_{l \ne peak} m_l \rfloor)`, and 4095 where that sum is 0. The result word at address *64k + 8t + r* of the result memory is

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

For each tone *k*, link (*t*, *r*) with *t* /= *r* is used when its quality is at least ``SOLVE.THRESHOLD``. Its phase is compensated for the round's loop delay, :math:`\theta_{tr} = \arg X + \mathrm{TONE}_k (\mathrm{BASE} + l)`, and reduced to a unit phasor. Alternating least squares then fits a transmit phasor :math:`a_t` and a receive phasor :math:`b_r` per element, starting from all :math:`b_r = 1` and repeating ``SOLVE.ITERATIONS`` times (0 means 8):

.. math::

   a_t = \mathrm{unit}\Big(\sum_{r} u_{tr}\,\overline{b_r}\Big), \qquad
   b_r = \mathrm{unit}\Big(\sum_{t} u_{tr}\,\overline{a_t}\Big)

over used links. Each element's transmit angle :math:`A_t` and receive angle :math:`B_r` are the angles of the four tones' phasors referred to element 0 (:math:`a_t \overline{a_0}`, :math:`b_r \overline{b_0}`) and summed over the tones.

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

The loop delays :math:`\mathrm{BASE} + l_{tr}` of the used links of all tones are split into transmit parts :math:`T_t` and receive parts :math:`R_r` relative to element 0, each the rounded mean of the differences :math:`d_{tr} - d_{t0}` (for *R*) and :math:`d_{tr} - d_{0r}` (for *T*) over the links that give them. The phase slope across the tones then corrects each part by the rounded fraction :math:`(\arg(\text{tone 3}) - \arg(\text{tone 0})) \cdot \mathrm{SLOPE} / 2^{20}` samples, where ``SLOPE`` is set by software to :math:`2^{20} / (\mathrm{TONE}_0 - \mathrm{TONE}_3)`. Delays are clamped to 0 to 15. An element with no used link in any tone keeps its code, pairs and delays, and ``STATUS.EXCLUDED`` counts the links left out.

The solution is exact to within the rounding of the solver's arithmetic. Coefficients are within 3 LSB of the rounded ideal, codes and delays are exact for a channel whose phases are at least 5 degrees from a rounding boundary.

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
     - bit 8t+r set when link (t, r) was left out in some tone of the last run
   * - 0x040 + 4e
     - ELEMENT0..7
     - RW
     - [3:0] receive delay, [7:4] transmit delay, [10:8] LO code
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
     - [7:0] word, [10:8] buffer
   * - 0x104
     - CAPDATA_LO
     - RO
     - reads capture word CAPSEL, bits 31:0, and latches bits 47:32
   * - 0x108
     - CAPDATA_HI
     - RO
     - [15:0] bits 47:32 latched by the last CAPDATA_LO read
   * - 0x800 + 8a + 4h
     - RESULT
     - RO
     - result word *a* (0 to 255), low half for *h* = 0, high half for *h* = 1

STATUS bits 0 to 6 describe the engine: ARMED from an accepted START until the release that begins the run, RUNNING during the rounds, MEAS_DONE from the last round's last result until the next START, SOLVING during the solve, SOLUTION_PENDING from the end of the solve until the release that applies it, APPLIED from that release until the next START, APPLY_PENDING from an accepted APPLY until the release that applies it. SMP_READY is high when all three sample domains are out of reset as seen from ``hclk``. EDGE_PEAK, ALIGN_ERROR (a capture word 0 without its first flag, or another word with one) and CLIP (a clipped sample was captured) are cleared by START.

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

A write to ELEMENT, RXPAIR or TXPAIR changes only the register. APPLY copies all of them to the lanes' next configuration, which the next release puts in force. At the end of a solve the solver's results are written both to the next configuration and to these registers, before SOLVING falls.

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - AHB read of a memory window against the engine
     - the engine wins; the read gets ERROR and the memory is untouched
   * - software write of a coefficient against the solver
     - cannot meet: writes are refused with ERROR from START until the solution is applied
   * - APPLY and a release in the same cycle
     - the release takes the configuration that was next before APPLY; APPLY takes effect at the following release
   * - a marker during a run
     - the lanes are released with the configuration already in force; the run's solution waits for the first release after the solve
   * - START and the release that applies a previous solution
     - the release applies the solution first. The run takes the codes just applied as its base, and round 0 starts only once ``lo_phase`` shows them
   * - an access behind a sample domain in reset
     - ERROR
   * - ``rst_smp_n`` alone
     - lanes, bus stages, engine, next and active configuration and ``lo_phase`` are cleared; a run is abandoned; AHB registers keep their values; a waiting AHB read ends with ERROR
   * - ``ahb_hresetn`` alone
     - AHB registers return to reset values; lanes, configuration in force and a run in progress continue, and its solution is still applied at the release. A START or APPLY already accepted is still delivered, and a crossing in flight runs to its end
