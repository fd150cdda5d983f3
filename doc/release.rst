Release 1.0
===========

Release 1.0 of ``masthead_pac`` is commit 874e967 (tag ``release-1.0``). Its release run, route-10, is a ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of that commit, started at 17:25 UTC on 2026-12-26 with an empty build folder (``runs/route-10.rst``). The verdict is **SIGNOFF FAIL**: 23 checks passed, routing and lvs failed, and antenna, slack, clocks and electrical are open. At release, ``signoff/pending`` listed those misses with route-10's figures (it has since moved to route-13's). The block is therefore not signed off, and the items below are open in the release.

Views
-----

The release's hand-off views are the ones route-10 wrote to ``build/masthead_pac/views`` (doc/integration.rst, "Views"). Its ``manifest.txt`` names commit 874e967 and the run ``make signoff``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS
     - ``masthead_pac.gds``
   * - LEF abstract
     - ``masthead_pac.lef``
   * - Liberty, slow and fast corners
     - ``masthead_pac_slow.lib``, ``masthead_pac_fast.lib``
   * - netlist
     - ``masthead_pac.v``
   * - SPEF, slow and fast corners
     - ``masthead_pac.slow.spef``, ``masthead_pac.fast.spef``
   * - SDC, ``func`` and ``shift``
     - ``masthead_pac.func.sdc``, ``masthead_pac.shift.sdc``
   * - clock pairs, both corners and modes
     - ``masthead_pac.clock_pairs.txt``
   * - manifest
     - ``manifest.txt``

The Liberty views count the SDC's input driver (an ``sg13g2_buf_4``) into every input arc, 57 ps of clock to output on ``clk_smp`` and 111 ps on ``hclk`` as measured on route-9's database (views-2). The views stage leaves the driver out from the commit after the release on.

Open items
----------

Each item below is route-10's figure against its limit, as ``signoff/pending`` and the README gave them at release.

.. list-table::
   :header-rows: 1

   * - item
     - route-10
     - limit
   * - routing, LVS
     - 22 router shorts left by the ECO stage's antenna round; ``g_lane[3].u_lane.cfg[18]`` shorted to VDD and VSS on Metal5
     - none
   * - setup, ``func``
     - -9.89 ns slow (342 endpoints, lane 0's rotator through one net routed over ten times its span), -3.30 ns typical (1 endpoint); also -0.98 ns at ``ahb_hwdata[2]`` and -0.45 ns on two register classes
     - met at every corner
   * - hold, both modes
     - -0.44, -0.32 and -0.25 ns at the slow, typical and fast corners, one or two endpoints each (a scan input of a solution bank)
     - met at every corner
   * - electrical
     - 30 slew and 20 capacitance misses at the slow corner, 6 and 7 typical, 2 and 3 fast
     - none over
   * - antennas
     - 19 nets after one round, largest cumulative ratio 815.73 on Metal4
     - 200
   * - port skew, ``scan_clk``
     - 1.91 ns slow, 1.23 ns typical (the two divider flops)
     - 1.2 ns
   * - clock insertion, slow corner
     - 3.51 ns ``clk_smp``, 3.50 and 3.54 ns divided
     - 2.7 and 3.0 ns
   * - skew and crossing skew, slow corner
     - 0.83 to 1.22 ns within a domain, 0.54 to 1.05 ns between ``clk_smp`` and a divided clock
     - 0.6 and 0.4 ns
   * - clock-path slew, slow corner
     - 68 pins over, worst 0.69 ns
     - 0.25 ns
   * - lane bands, final database
     - 70.6%, 71.3% and 70.6%
     - 70%
   * - Liberty views
     - count the SDC's input driver (views-2)
     - no driver in the views

Met in route-10: die area (3,634,334 um\ :sup:`2` against 3,642,000), DRC on the kit's main rules, static IR drop (0.33%), power (96.14 mW at the typical corner), recovery, shift setup, ``hclk`` port skew, the bench, coverage, mutants, equivalence, gate-level simulation and the crossings. Of the project's own checks, the scan shift simulation and the four-state reset simulation (synthesized and final netlists) passed, and the final floorplan check and the clock report failed.

Rebuilding
----------

The release is rebuilt from its own checkout: ``git checkout release-1.0`` and ``make signoff`` with the tools that the README lists. Nothing outside the checkout is read except the kit, the flow platform files and the ``signoff`` command. route-10 took 5 h 4 min at eight threads (``FLOW_THREADS=8``), 4 h 36 min to the end of ``signoff run``, and at most 9.7 GB of memory.
