route-7: clean-checkout run of commit 3203064, stopped in the ECO stage's antenna round
=======================================================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 3203064 (each clock cell beside its trunk buffer, cts-7; the ECO stage routing every net again from its guide after its incremental global route, eco-2; antenna repair only in the ECO stage), eight threads, empty build folder, started at 01:31. During the route stage the clone was fast-forwarded to f9020e9, which changes only ``flow/views.tcl``: the views stage had never run, and a test of it on route-5's final database stopped on two errors (``write_timing_model -corner``, and a top-level ``return``). No stage that had run or was running had an input changed by it.

The run was stopped at 04:43, in the ECO stage's first antenna round, because the stages left (that round, the views, ``signoff run`` and the own scripts) could not end within the session: ``make signoff`` gave no verdict. No layout picture was drawn, since the run wrote no final database.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis, floorplan, place
     - as route-5 (66,102 cells, clk_smp -0.136 ns at placement)
   * - cts
     - 42 trunk buffers moved beside their clock cells; setup 0.00 ns at the end of the stage (placement parasitics)
   * - hold
     - fast corner -0.51 ns before, +0.03 ns after, 1,350 buffers (route-5: -0.60 ns before)
   * - groute
     - overflow 0, wirelength 9.44 m; setup -2.81 ns, TNS -341 ns on global-route parasitics (route-5 -3.89 and -521)
   * - route
     - detailed route in 38.0 minutes: 40,028, 10,025, 9,011, 139 and 0 violations; 602 nets over the antenna ratio, left to the ECO stage
   * - eco, repairs
     - extracted parasitics, both corners: setup -4.59 ns and hold -1.65 ns before; ``repair_design`` 396 slew and 361 capacitance misses, 212 buffers and 260 resized cells; setup repair -4.35 to -3.18 ns (``solution_cfg[326]_reg/D``, 926 endpoints failing, resizing only); hold repair 1,406 endpoints, 3,270 buffers (+2.3% area), -1.65 to -0.64 ns; 4,000 cells legalized, at most 107 um
   * - eco, route
     - incremental global route within minutes; 80,185 nets routed again from their guides in 45 minutes: 43,520, 12,831, 11,066, 402, 8 and 0 violations
   * - eco, antennas
     - 669 nets over the ratio on the new wires; round 1 inserted 1,493 diodes, and its detailed route counted 38,598, 7,811, 6,662 and 3,313 violations after four passes, 48 minutes in, when the run was stopped

Findings
--------

* The views stage had never run; its two errors are fixed (f9020e9) and the stage was run on route-5's final database in a separate folder: LEF, netlist, SPEF and Liberty at the slow and fast corners, SDC for both modes.
* An antenna round after a detailed route costs as much as the detailed route itself, and its convergence is slower (3,313 violations after four passes, against 139 for the route stage's route). Antenna repair now runs on the global route inside the ECO stage, ahead of its one detailed route, with one round after it for what the estimate misses.
* Setup after the ECO's repairs stayed at -3.18 ns with both corners loaded: the worst paths are weak drivers on wires that detour round the memory rows, which repair could only resize after detailed routing. gr-2 repairs them on global-route parasitics before detailed routing.
