route-25: 7f81f87's tree stage, stopped in the ECO stage
=========================================================

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=7`` in main's working tree at 7f81f87 (f5ff497's RTL, rtl-8 and rtl-9), from an empty build folder, started at 06:52 (UTC, 2027-01-01), beside route-26 (60472f1, seven threads) on the same 15 cores. It was stopped at 09:51, in the ECO stage's detailed route, so that route-26 had the machine's memory bandwidth to itself: with both runs the detailed route took 63 minutes. No sign-off was run; this record holds the figures up to the ECO stage's setup pass.

Tree stage
----------

The tree stage's slew repair (``build/masthead_pac/reports/cts_clock_slew.txt``) on its global routes: round 0, 30 nets over 0.22 ns (slow) or 0.11 ns (typical estimate), 3 drivers made ``sg13g2_buf_16``, 9 twins, 50 repeaters; round 1, 18 nets, 7 twins, 24 repeaters; round 2, 14 nets, 3 twins, 22 repeaters; round 3, 3 nets, 3 repeaters; round 4, none over.

Clock report, slow corner, func
-------------------------------

``scripts/clock_report.tcl`` alone at the slow corner in func (one session, the same procedure as ``scripts/clock_report.sh``), on the tree stage's ``cts.odb`` with parasitics estimated from placement, and on the routed ``route.odb`` with the ECO stage's slow-corner extraction (``eco_before_slow.spef``), before any ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - cts.odb, placement estimate
     - route.odb, extraction
   * - insertion clk_smp / clk_smp2 / clk_smp4
     - 3.512 / 3.632 / 3.454 ns
     - 3.448 / 3.616 / 3.479 ns
   * - skew clk_smp / clk_smp2 / clk_smp4 / hclk
     - 0.866 / 0.949 / 0.820 / 1.090 ns
     - 0.770 / 0.822 / 0.858 / 1.193 ns
   * - crossing skew clk_smp>clk_smp2, clk_smp2>clk_smp, clk_smp>clk_smp4, clk_smp4>clk_smp
     - 0.451, 0.774, 0.565, 0.619 ns
     - 0.446, 0.722, 0.535, 0.650 ns
   * - clock-path slew
     - (not judged on placement)
     - 1 pin over 0.25 ns, 0.251 ns at ``clock_leaf_1520/A``

Stages
------

- Placement: clk_smp WNS -0.181 ns with ideal clocks.
- Tree stage: setup -0.32 ns, hold -2.10 ns before the hold stages.
- Global route: setup -0.91 ns, TNS -38.37 ns, no overflow.
- Detailed route: no DRC violation.
- ECO stage: setup on the extraction -0.36 ns (TNS -3.70 ns) before, -0.06 ns (TNS -0.29 ns) after its setup pass.

What the stopped run shows
--------------------------

Against route-26, whose tree stage also splits the items it groups at the memory rows, this tree stage leaves clk_smp and hclk later and wider (hclk skew 1.193 ns against 0.762 on the routed extraction) and clk_smp4 earlier (0.858 ns against 0.982). An odb count of the slew repeaters on ``cts.odb`` (each repeater's place against the straight way from its driver to the centroid of its loads) found 99 repeaters, 22 of them more than 100 um off that way (up to 934 um, ``clock_slew_3787`` behind ``clock_leaf_3536``), and 23 driven by another slew repeater: a repeater whose half-way point falls on a memory goes to the memory's east or west side, and the next round puts another half way to it. route-26 has 77, 17 and 14 (see its record).
