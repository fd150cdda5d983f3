place-2: placement after the first RTL timing fixes
===================================================

RTL of commit c5b1251 (rotator partial products, registered lane controls and release selection, pipelined derotator, clk_smp4 solver settings, local reset synchronizers, one-wait-state register reads), flow of commit 04683a3 with timing repair.

.. image:: place-2.png
   :width: 600

Synthesis gave 69,615 cells after the ABC buffers were removed (14,479 flops), 1.213 mm\ :sup:`2` of cells. Global placement reported 53.0% utilization and the design 57% after repair. The trial global route was stopped at its eleventh extra iteration when the next run started, so this run has no overflow figure.

.. list-table::
   :header-rows: 1

   * - clock
     - place-1 WNS (ns)
     - place-2 WNS (ns)
   * - clk_smp
     - -4.09
     - -2.63
   * - clk_smp2
     - +0.56
     - +0.47
   * - clk_smp4
     - -2.71
     - 0.00
   * - hclk
     - -3.89
     - -1.49
   * - TNS
     - -8,771
     - -2,969

The worst path of each group, from place_setup.txt:

::

   solution_load_reg  solution_pending_reg                                       -2.63
   u_engine.u_correlator.g_lane[2].u_lane.term_first_reg  ...imag_carry_reg      -1.55
   g_lane[1].u_lane.cosine[5]_reg  g_lane[1].u_lane.u_rotator.q_cos_high[13]_reg -1.51
   g_lane[0].u_lane.u_reset.stage2_reg  g_lane[6].u_lane.u_rotator...  (recovery) -1.45
   ahb_hwdata[1]  ahb_hrdata[8]_reg                                              -1.49
   u_ahb.data_address[2]_reg  ahb_hrdata[13]_reg                                 -1.37

Diagnosis
---------

* The worst path carries 30 ``rebuffer`` cells (sg13g2_buf_1) in series on a path that needs about 2 ns: timing repair strung them there and then could not repair it. The same chains sit on several other paths.
* Synthesis merged the eight lanes' local reset synchronizers into one, because they are identical registers, so lane 0's copy drives lane 6.
* The STATUS word still counted a command written in the same cycle, which put ``ahb_hwdata`` in front of the read multiplexer although the read now has a wait state.

Fixes for place-3: timing repair without buffering (``repair_timing -skip_buffering``), with buffering left to ``repair_design``; ``(* keep *)`` on the reset synchronizers' registers; the STATUS word from registered state only.
