place-7: one-hot FIFO positions, the flow's reset bypass held off
=================================================================

RTL of commit 476f29f without its last change (the FIFO still took its release delay through the settings' direction register), flow of commit c4a9a98 (every failing endpoint repaired; the reset synchronizers' test bypass held at 0 in the flow constraints). No picture was kept; the database was overwritten by place-8.

.. list-table::
   :header-rows: 1

   * - clock
     - place-6 WNS (ns)
     - place-7 WNS (ns)
   * - clk_smp
     - -0.85
     - -0.88
   * - clk_smp2
     - +1.16
     - +0.46
   * - hclk
     - +0.12
     - -0.05
   * - TNS
     - -16
     - -18

::

   g_lane[1].u_lane.receive_settings_reg  g_lane[1].u_lane.u_fifo.read_select[9]_reg   -0.88

The FIFO's output select no longer limits: the worst path moved to the release read position. The direction register that selects the rotator's coefficient copies (about 1.7 ns of fan-out tree) chose the delay, and the subtraction and decode followed it, with a size-1 gate driving a long wire for 1.23 ns. Next: the FIFO takes the direction from its own register, which has few loads, and does the arithmetic for both directions ahead of the selection (place-8).
