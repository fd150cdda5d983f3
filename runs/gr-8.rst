gr-8: the global-route stage at the slow corner alone
=====================================================

After eco-5, the global-route stage's setup repair (flow/groute.tcl) was run with the slow corner alone, to see whether its two-corner session also repairs against mixed clock latencies. It ran on route-15's ``hold.odb`` (2dfccca's flow; flow/groute.tcl with ``set corners {slow}`` ahead of ``load_stage``) in a worktree at four threads, 13 minutes.

.. list-table::
   :header-rows: 1

   * - figure (global-route parasitics)
     - both corners (route-15's stage)
     - slow corner alone (gr-8)
   * - setup before the stage's repairs
     - -0.78 ns, TNS -33.55 ns
     - -0.76 ns, TNS -29.41 ns
   * - setup after
     - -0.25 ns, TNS -14.11 ns
     - -0.29 ns, TNS -15.35 ns
   * - hold (not repaired here)
     - -1.74 ns
     - -0.13 ns

Setup at this stage is the slow corner's in either session, so the change was not kept. The hold figure with both corners loaded is the mixed-latency reading that the hold stage's notes describe; the stage does not repair hold.
