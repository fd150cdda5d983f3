place-1: first placement of the full design
===========================================

The first full synthesis and placement of ``masthead_pac`` with LAG_LANES = 8, scan flops and clock gates in, on the floorplan of the specification. RTL of commit f120501, flow of commit 04683a3 (before CI's switch to leave timing repair out).

.. image:: place-1.png
   :width: 600

Synthesis gave 113,152 cells, of which about 56,000 were buffers left by ABC and removed at the floorplan. What remained was 61,007 cells (13,295 flops, 248 clock gates), 1.084 mm\ :sup:`2` of cells and 0.660 mm\ :sup:`2` of macros. The core was sized for 50% at synthesis, 2,291 x 1,527 um, because at 52% band 2 reached 61.2% after scan and repair. After scan and repair the bands read (check_floorplan):

::

   PASS utilization/band0: 40.4% of 522250 um2
   PASS utilization/band1: 56.9% of 522262 um2
   PASS utilization/band2: 59.1% of 522250 um2
   PASS utilization/band3: 57.5% of 712853 um2

The trial global route finished with no overflow (Metal2 58.6%, Metal3 58.8%, Metal4 28.9%, Metal5 39.8% used).

Timing
------

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ns)
   * - clk_smp
     - -4.09
   * - clk_smp2
     - +0.56
   * - clk_smp4
     - -2.71
   * - hclk
     - -3.89
   * - lo_clk
     - +10.51

The worst paths, from place_setup.txt:

::

   u_clocks.u_smp_reset.stage2_reg  pt_out[125]_reg                               -3.40  (recovery)
   g_lane[0].u_lane.probe_override_reg  active_cfg[136]_reg                       -4.09
   g_lane[1].u_lane.sine[1]_reg  g_lane[1].u_lane.u_rotator.i_sin[17]_reg         -3.82
   g_lane[3].u_lane.release_tx_reg  g_lane[3].u_lane.fifo_out[13]_reg             -3.77
   u_engine.u_correlator.token_mux[6]_reg  u_engine.u_correlator.phase_ahead[4]_reg  -3.74
   u_engine.run_settings[86]_reg  u_engine.u_solver.cordic_z[15]_reg              -2.71
   ahb_haddr[3]  ahb_hrdata[9]_reg                                                -3.89

Diagnosis
---------

Every one of these paths crosses a long distance on weak repeaters or is too deep for the period:

* The clk_smp reset synchronizer drives every sample-domain flop, so its recovery path is a 13,000-sink net.
* The release selection of the lane configuration (a 344-bit three-way multiplexer selected by the run state) drives the bank in force and all eight lanes' settings registers, across the die.
* The rotator's product stage multiplies 10 x 8 bits in one cycle.
* The lane's direction select for the release cycle fans out to the FIFO input, the bypass and 15 valid bits.
* The correlator's derotator phase and table lookup sit in one stage after the unpack.
* Settings held in clk_smp registers feed the solver's clk_smp4 arithmetic, so the path is timed at one clk_smp period.
* The AHB read multiplexer followed the 4 ns input budget in the same cycle.

Fixes that followed
-------------------

The AHB read moved to a registered address with one wait state (commit 0afa975). The rotator is rebalanced into partial products, the lane controls and the release selection come from registers, the solver gets clk_smp4 copies of its settings, the derotator is pipelined, and each unit re-synchronizes its own reset. Each of these is recorded with the next placement.

Not run
-------

Clock tree, routing and the sign-off timing check were not run on this database. The figures above are from the flow's estimate of placement parasitics.
