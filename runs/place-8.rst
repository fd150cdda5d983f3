place-8: FIFO release arithmetic for both directions
====================================================

RTL of commit 476f29f, flow of commit c4a9a98 (timing repair on every failing endpoint, the reset synchronizers' test bypass held at 0 in the flow constraints).

.. image:: place-8.png
   :width: 600

Synthesis gave 66,213 cells (14,968 flops). The placed design is at 57% of the core with the macros, 1.500 mm\ :sup:`2` of standard cells. Repair started at -0.379 ns on 181 endpoints.

.. list-table::
   :header-rows: 1

   * - clock
     - place-6 WNS (ns)
     - place-8 WNS (ns)
   * - clk_smp
     - -0.85
     - -0.272
   * - clk_smp2
     - +1.16
     - +0.50
   * - clk_smp4
     - 0.00
     - 0.00
   * - hclk
     - +0.12
     - +0.75
   * - TNS
     - -16
     - -9.2

::

   release_frame_reg  g_lane[1].u_lane.cfg[21]_reg   -0.27
   release_frame_reg  g_lane[7].u_lane.cfg[38]_reg   -0.24
   release_frame_reg  g_lane[7].u_lane.cfg[22]_reg   -0.24

clk_smp is at -0.272 ns, 5.0% of the 5.425 ns period. The lane FIFO left the worst list. The worst paths now run from the release register through the configuration unit's bank selection (release taken, pending requests, the solution and next-configuration selects) to the release bank: three control levels, each fanned out to the 344 bits of the eight banks, so that 3.5 ns of the 5.15 ns arrival is buffering. The trial global route ended with no overflow (Metal2 58.1%, Metal3 59.5%, Metal4 28.7%, Metal5 40.6%). Hold at the fast corner with ideal clocks is +0.22 ns.
