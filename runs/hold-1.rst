hold-1: hold in the test mode
=============================

Why: the flow repairs hold with the functional constraints (``scan_en`` free, ``test_mode`` at its functional value), and sign-off also times mode ``shift``, where ``scan_clk`` drives all four roots through the test multiplexers. Two kinds of path are timed there and nowhere in the flow: paths between ``clk_smp`` and the divided clocks, whose launch loses the divider's delay when the dividers are bypassed, and paths between ``hclk`` and the sample clocks, which are asynchronous in functional use (``set_false_path -hold`` in the functional constraints).

Runs, on route-7's ``hold.odb`` (commit 3203064's flow; the same commands as the new flow's ``hold_func.odb``), four threads beside the release run. Figures on placement parasitics:

- Shift mode read alone, one corner a session: 206 hold endpoints at the slow corner (worst -0.22 ns, ``excluded_links[58]`` to ``u_ahb.excluded_links_held[58]``, clk_smp4 to hclk) and 784 at the fast corner (worst -0.25 ns, ``solution_cfg[98]`` to ``u_config.g_element[2].solution_bank[12]``, clk_smp4 to clk_smp). By endpoint at the fast corner: 296 element solution banks, 266 element next banks, 97 ``u_ahb.element_cfg``, 53 ``u_ahb.excluded_links_held``, 28 lane ``cfg``, the rest single registers. In the functional mode the same ``solution_bank[12]`` path has +0.60 ns of hold and +4.02 ns of setup at the slow corner.
- Test-mode clock arrival at the ``solution_bank[12]`` path, fast corner: launch ``solution_cfg[98]/CLK`` 1.354 ns through ``u_smp4_mux``, capture ``solution_bank[12]/CLK`` 1.812 ns through ``u_smp_mux``, whose tree carries the root delay that matches the divider in functional use.
- Test script A, ``repair_timing -hold -hold_margin 0.03`` in mode ``shift`` with both corners loaded: 1,063 endpoints, worst -0.244 ns, TNS -49.1 ns; 843 buffers (+0.6% area), max displacement 95.5 um. Functional setup on placement parasitics was unchanged (-0.004 before, -0.008 ns after, slow corner). The global-route stage run on its result (commit 7c98125's ``groute.tcl``) ended at -1.49 ns, TNS -258 ns after its repairs, against -0.51 and -61 ns without A (gr-2); the worst paths were the ``cmd_apply`` and reset fanout trees into lane settings.
- The hold stage's shift pass (``HOLD_PASS=shift flow/hold.tcl``; run twice, as a separate script and as committed, with the same figures): ``balance_test_clocks`` (``flow/clock.tcl``) first puts buffers in front of the test inputs of the multiplexers until each root's mean register latency in mode ``shift`` is within half a stage of the latest. Means at the slow corner before: clk_smp 3.107, clk_smp2 2.680, clk_smp4 2.803, hclk 3.067 ns; after 6 sg13g2_buf_4: 3.119, 3.128, 3.122 and 3.239 ns. Hold repair then found 364 endpoints (worst -0.16 ns, TNS -9.58 ns) and inserted 348 buffers (+0.2% area); 3 min 28 s. The global-route stage on its result: -3.46 ns, TNS -336 ns before its repairs and -0.68 ns, TNS -56.5 ns after, with no overflow (gr-2: -2.81/-341 and -0.51/-61). The worst paths left are lane 7's FIFO read select and ``round_tone_step`` to ``tone_phase``, as in gr-2.

Not run: detailed routing, the ECO stage and sign-off on this database. The ECO stage repairs hold on extracted parasitics in the flow's functional mode only, so what routing does to the test mode's hold margin of 0.03 ns is for the next clean-checkout run to show.

Decision: the hold stage runs ``flow/hold.tcl`` twice, ``HOLD_PASS=func`` (the former stage, now writing ``hold_func.odb``; its commands are unchanged and it was not run again) and then ``HOLD_PASS=shift``, which writes ``hold.odb``. ``flow/clock.tcl`` is now among the inputs of the tree and hold stages; the tree stage sourced it without listing it.
