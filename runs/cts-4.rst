cts-4: the scripted tree on place-8, hold at the fast corner alone
==================================================================

Placement of place-8 (RTL 476f29f), flow of commit 69bf773: the scripted H-tree of ``flow/clock.tcl``, two setup repair passes at the slow corner (``flow/cts.tcl``), then hold repair in a session with the fast corner alone (``flow/hold.tcl``). The tree was judged by ``scripts/clock_report.sh`` on the database after setup repair, with parasitics estimated from placement.

The first attempt of this stage was stopped: with ``test_mode`` free in the flow, its arrival passed the clock multiplexers' select into every clock pin, so that the tree builder read a clk_smp mean of 4.74 ns for about 2.6 and attached the clock gates to wrong taps. The flow now holds those selects at 0, as it does the reset synchronizers' test bypass.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - cts-3
     - cts-4
   * - clk_smp insertion, slow (ns)
     - 2.7
     - 3.21
     - 3.02 (divider flops on the root from 0.74)
   * - clk_smp2 insertion (ns)
     - 3.0
     - 3.31
     - 3.50
   * - clk_smp4 insertion (ns)
     - 3.0
     - 3.77
     - 3.54
   * - skew clk_smp2, clk_smp4, hclk (ns)
     - 0.6
     - not read
     - 1.04, 1.14, 0.73
   * - crossing skew, worst pair (ns)
     - 0.4
     - 0.78 to 0.82
     - 0.58 to 0.79
   * - setup at the end of cts (ns)
     - 0
     - -1.25
     - -0.45
   * - hold before hold repair (ns)
     - 0
     - -0.91 after repair
     - -1.37 with both corners loaded, -0.51 at the fast corner alone

Setup repair started at -2.66 ns, on the release banks' clock gate enables in the configuration unit, and ended at -0.45 ns on the same endpoints: ``solution_load`` from clk_smp4 reaches, through the release-change logic, a gate that the tree clocks at 1.38 ns while the launching register sits at 3.11 ns. Every other path met timing.

With both corners loaded the stage read 1,417 hold violators, with the fast corner alone 1,165. The difference is the divided clocks (clk_smp to clk_smp2, 519 against 389; clk_smp to clk_smp4, 267 against 147) and all 24 ``lo_phase`` outputs against ``lo_clk``, whose generated-clock latency takes the slow corner's delay up to the divider in a session with both corners. Hold repair at the fast corner inserted 1,491 buffers, against 3,592 in cts-3. The design stands at 60% of the core with the macros after setup repair.

Next: open the release gates on a superset of their change cycles, made of registers only (the bank is loaded with the value it already holds in the extra cycles), so that no clk_smp4 logic reaches a gate enable.
