place-3: timing repair without buffering
========================================

RTL of commit 6d4befe (reset copies kept apart, STATUS from registered state), flow with ``repair_timing -skip_buffering``. The idea was to stop the chains of small buffers that timing repair left in place-2.

.. image:: place-3.png
   :width: 600

69,666 cells (14,541 flops), 1.216 mm\ :sup: of cells. The trial global route finished with no overflow (Metal2 59.4%, Metal3 59.6%, Metal4 28.6%, Metal5 36.5%).

.. list-table::
   :header-rows: 1

   * - clock
     - place-2 WNS (ns)
     - place-3 WNS (ns)
   * - clk_smp
     - -2.63
     - -2.79
   * - clk_smp2
     - +0.47
     - -0.22
   * - clk_smp4
     - 0.00
     - 0.00
   * - hclk
     - -1.49
     - -2.72
   * - TNS
     - -2,969
     - -2,426

::

   g_lane[4].u_lane.cosine[5]_reg  g_lane[4].u_lane.u_rotator.q_cos_high[13]_reg  -2.79
   u_ahb.data_address[2]_reg  ahb_hrdata[8]_reg                                   -2.72
   g_lane[6].u_lane.u_reset.stage2_reg  g_lane[6].u_lane.u_fifo.entry_data[63]_reg -1.42  (recovery)
   u_engine.u_correlator.access_buffer[2]_reg  ...g_capture[0].u_capture.sram_enable_reg -0.22

Diagnosis
---------

The worst negative slack got worse although the total improved: without buffering, repair can only size, and the coefficient registers (sg13g2_sdfrbpq_1) now drive their partial-product fan-out through chains of sg13g2_buf_1 left by the electrical repair, 0.4 to 0.6 ns a stage. The rotator's 10 x 4 partial product is still about 20 gates deep after those 3.8 ns of fan-out. The AHB read multiplexer from the registered address is wire-dominated (the element registers lie with the lanes).

Next
----

Timing repair goes back to buffering, followed by a pass that removes the chains of ``rebuffer`` cells that it leaves and repairs again. In the RTL, the coefficient registers get a copy per pair of partial products, and the AHB element registers' read path gets a registered copy beside the slave.
