skew-1: a clock buffer's delay at route-21's failing registers
===============================================================

Probe sessions on route-21's ``size2.odb`` with its extraction (``size2_after_slow.spef`` and ``size2_after_fast.spef``) in the flow's constraints, run at 2026-12-29 21:25 to 21:45 (UTC) from a clone of 56b6daa, to size the useful-skew step of 97928fc's size stage. The probe scripts were written for these sessions and are not kept; the figures below are what they printed.

What was run
------------

1. Slow corner: the 25 worst setup endpoints, each with its clock arrival, the leaf net at its clock pin, the leaf's sink count and the worst slack of the paths that leave the register.
2. Fast corner (flow's constraints) and test mode (slow and fast): the hold slack at each input of those registers.
3. Slow and fast corner, separately: one ``sg13g2_buf_1`` inserted by ``insert_buffer -load_pins`` in front of the failing registers of each leaf net, the new nets estimated from placement and every other net on the extraction, with the clock arrival at the registers before and after and the hold slack at their inputs after. A chain of two cells stopped with an error of the probe script (STA-0132, the second cell named by the first's pin) and was not measured.

Figures
-------

.. list-table::
   :header-rows: 1

   * - reading
     - result
   * - failing registers and their leaves
     - lane 0's configuration on eight leaf nets (``clock_leaf_1228`` to ``clock_leaf_1238``, 2 to 7 sinks each, all ``sg13g2_buf_4``), lane 1's ``imag_sum[9:11]`` on two (``clock_leaf_3177`` and ``3178``, 8 sinks each); outputs 1.57 to 2.87 ns (lane 0) and 3.77 to 3.83 ns (lane 1) of setup slack
   * - hold at their inputs before, fast corner (func)
     - D 0.18 to 0.28 ns (lane 0), 0.44 to 0.54 ns (lane 1); SCD 0.10 to 0.33 ns; RESET_B removal 0.57 to 0.72 ns
   * - one ``sg13g2_buf_1``, slow corner
     - 0.119 to 0.211 ns later at the clock pins (the most at the seven sinks of ``clock_leaf_1238``), slew 0.036 to 0.137 ns; worst setup then -0.145 ns
   * - one ``sg13g2_buf_1``, fast corner
     - 0.046 to 0.086 ns later; hold at ``cfg[34]`` fell from 0.192 to 0.104 ns at D and from 0.101 to 0.013 ns at SCD

What followed
-------------

The size stage of 97928fc sets the delay from these figures: a chain of ``sg13g2_buf_1`` a leaf, stopped at the miss plus 0.05 ns, and bounded by the outputs' slack, by the clock's latest register and by the hold of inputs that cannot take a delay cell. Its first pass in route-22 took the fast delay as half the slow figure that its session reads; on routed wires the hold at ``cfg[32]`` SCD fell by 0.111 ns for 0.141 ns read, so the ratio is 1 (runs/route-22.rst).
