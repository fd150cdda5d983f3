route-16: the ECO's route session resizing for setup
====================================================

``make signoff SIGNOFF_ARGS=--record`` at eight threads from an empty build folder, in a fresh clone of b18a23a: route-15's flow with the ECO's route session at the slow corner alone, resizing cells for setup on its placement estimate after its electrical repair (7046051). No file changed in the clone during the run. make ran every stage, the views, the floorplan checks and the whole sign-off recipe, which ended in failure as below. Up to the ECO's route session every stage gave route-15's figures exactly.

Verdict: **SIGNOFF FAIL**, 26 checks passed. electrical fails on one capacitance miss, antenna and slack are open. clocks passes. Routing, LVS, DRC, gatesim, equivalence, power and IR pass. The final floorplan check and the clock report fail (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC, 2026-12-27)
     - figures
   * - synthesis, floorplan
     - 16:07
     - 123,624 cells
   * - placement
     - 16:19
     - clk_smp -0.098, clk_smp2 +0.580, hclk +1.063 ns (ideal clocks), TNS -1.56 ns; the floorplan check passes
   * - tree, hold
     - 16:31
     - 0.00 ns after the tree's repairs; hold +0.03 ns after both passes
   * - global route
     - 16:42
     - -0.25 ns and TNS -14.11 ns after its repairs (both corners loaded), overflow 0
   * - detailed route
     - 17:26
     - 0 router violations, 82 antenna nets, 6.49 m of wire
   * - ECO, setup and hold
     - 17:30
     - extraction at the slow corner alone -0.22 ns (TNS -3.87 ns), -0.12 ns (TNS -1.13 ns) after repair: 56 buffers in 71 nets, 12 cells resized; hold at the fast corner -0.21 to +0.03 ns (6 buffers), shift -0.14 to +0.03 ns (133 buffers)
   * - ECO, route of every net
     - 18:23
     - electrical repair with 20% margins: 2 slew and 26 capacitance violations, 28 buffers; the session's placement estimate read -1.33 ns, and -0.20 ns after 9 cells were resized up; 0 router violations
   * - ECO, antenna rounds
     - 19:16
     - 88 nets; round 1 at 10%, 144 diodes, 8 left; round 2 at 30%, 19 diodes, 4 left; round 3 at 50%, 4 diodes, 4 left; all three kept with 0 router violations
   * - finish, views
     - 19:24
     - VIEWS PASS, 10 views and 52 clock-pair lines
   * - ``signoff run``
     - 19:58
     - SIGNOFF FAIL, 26 passed

The stages took 3 h 20 min from the clone to the views, with tests of place-27 and eco-7 running beside them on seven of the fifteen cores.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - route-15
     - route-16
   * - setup, func, slow corner
     - -1.473 ns, 147 endpoints, TNS -83.31 ns
     - -0.182 ns, 42 endpoints, TNS -2.14 ns
   * - setup, typical and fast corners, shift
     - met
     - met
   * - hold
     - one endpoint at the fast corner, -0.051 ns in func and -0.015 ns in shift
     - the same endpoint, -0.043 ns in func and -0.007 ns in shift; met elsewhere (typical func +0.011 ns)
   * - electrical, every corner
     - none
     - one capacitance miss at the slow corner in both modes: ``solution_cfg[233]_reg/Q`` at 303.5 fF (300 allowed); no slew or fan-out miss
   * - antennas
     - 2 nets (Metal2, ratios 319.56 and 338.98)
     - 4 nets: net13299 (Metal2, 300.46), cap_data[29] (Metal2, 335.46), net7452 (Metal2, 351.49) and ``u_beam_sum.stage1[113]`` (Metal4 at ``pt_out[113]_reg/D``, 688.23)
   * - port skew
     - all met, hclk 0.411 ns
     - all met: hclk 0.424 ns, clk_smp 0.383 ns, clk_smp4 0.382 ns (0.651 allowed), scan_clk 0.988 ns (1.2 allowed)
   * - routing, LVS, DRC, gatesim, equivalence
     - pass
     - pass
   * - IR drop, power
     - 0.27% (3.29 mV), 93.67 mW
     - 0.27% (3.25 mV), 93.68 mW
   * - mutants, coverage, bench
     - 27 of 30, 16 of 20; 99.61% and 99.41%; 33.8 s
     - 27 of 30, 16 of 20; 99.61% of lines, 99.41% of branches; the six bench runs in 36.9 s together

route-15's setup cone is gone: ``g_lane[0].u_lane.probe_override`` into ``tx_out_q[56]`` reads -0.085 ns (-1.473 ns in route-15), as eco-6 measured on the flow's extraction (-0.087 ns). The worst path of each group in sign-off's slow-corner report gives the classes that remain:

.. list-table::
   :header-rows: 1

   * - class
     - worst
   * - the clk_smp reset (``u_clocks.u_smp_reset.stage2``) into element 1's release gate
     - -0.182 ns
   * - the ``config_release`` copies into lanes 4 and 5's release banks
     - -0.145 ns (``config_release[5]`` into ``g_lane[5].u_lane.cfg[16]``), -0.113 and -0.085 ns
   * - ``ahb_hwdata`` at its port budget into the AHB slave's ``element_cfg`` registers
     - -0.127 ns (``ahb_hwdata[5]`` into ``element_cfg[48]``), -0.103 and -0.101 ns
   * - ``probe_override`` into the transmit outputs
     - -0.085 ns

In sign-off's report the worst path leaves the clk_smp reset synchronizer at 3.26 ns, passes its test bypass and four levels of the designed reset tree (``control_tree_*``, 1.25 ns), a nand2 and a nor2 and ``rebuffer12537``, and ends in ``_215177_``, an ``sg13g2_nand4_1`` that drives 116 fF to the gate's GATE pin with a 2.08 ns slew and takes 1.75 ns of it. The clock gate sits near the top of the tree and takes its clock 1.03 ns before the leaf registers (a clock arrival of 1.82 ns at the gate against 2.85 ns at the launching register, and 0.63 ns of setup). The first two are the classes under route-15's miss, as the ECO's setup session read them (-0.12 ns on the flow's extraction at its end, the same figure in both runs). The ``ahb_hwdata`` class is new.

The hold miss is route-15's endpoint, which the ECO's hold session reported met because it timed the start register's output net on its placement estimate once its repair had changed it (eco-7).

The capacitance miss is new: ``solution_cfg[233]_reg/Q`` drives 303.5 fF, 1.2% over the limit. The register stands at (594, 1,121) um, north of pair row 2, and four of its five loads at y = 588 to 663 um, south of it. On route-16's ``eco_hold_shift.odb`` and ``eco_routed.odb`` the placement estimate gives the net 156 fF (143 fF of wire), within the 20% margin of the ECO route session's electrical repair, which therefore left it. The estimate takes the Steiner length; the routed net must pass the memories of pair row 2 (y = 670 to 1,008 um) round their ends or through the channel (x = 1,064 to 1,264 um), which it does not see. The routed path itself has not been read.

Of the four antenna nets, net13299 and cap_data[29] are route-15's two, which three more diode rounds do not clear (eco-7). net7452 drives ``nor2b`` gates beside net13299's ``a21oi`` gates, and ``u_beam_sum.stage1[113]`` is a beam-sum stage-1 register's output on Metal4 into ``pt_out[113]``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - route-16
   * - floorplan and utilization, placed database
     - PASS (make's ``check-floorplan``)
   * - floorplan and utilization, final database
     - FAIL, ``utilization/band2`` at 70.8% (70% allowed), the figure of route-15. Bands 0 and 1 and the north strip at 68.8%, 69.3% and 64.2%, core 65.8%, 82,005 cells placed. The stage-1 foot passes
   * - clock report, slow corner, func
     - FAIL: insertion clk_smp 3.265 ns (2.7), clk_smp2 3.321 and clk_smp4 3.329 ns (3.0); skew clk_smp 0.726, clk_smp2 0.994, clk_smp4 1.035 and hclk 0.956 ns (0.6); crossing skew 0.627, 0.446 and 0.468 ns on three pairs (0.4); 66 clock pins over 0.25 ns, worst 0.889 ns at ``clock_leaf_868/A``, as in route-15. The divider check passes
   * - clock report, slow corner, shift
     - FAIL: 71 clock pins over 0.25 ns, worst 1.156 ns at the test-mode delay buffers
   * - clock report, typical and fast corners
     - FAIL on skew, crossing skew and clock-path slew at the typical corner, on clock-path slew and the sign-off hold miss (-0.043 ns) at the fast corner, and on clock-path slew in shift at both
   * - scan shift
     - SCAN SHIFT PASS: all eight chains shift on the final netlist (15,192 scan registers, 1,898 to 1,899 shifts a chain)
   * - four-state reset simulation
     - RESET XSIM PASS, 8 seeds each, on the synthesized (105 s) and the final netlist (85 s); make then ended with its error status from the failing checks (20:12)

Not run: the integration notes keep route-10's figures. The hand-off views of this run were written but are not a release.
