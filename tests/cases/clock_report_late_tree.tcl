# Bad input for scripts/clock_report.sh -x: the clk_smp2 tree starts late, one clk_smp leaf
# buffer is slow, and a clock slew limit of 1 ps is set. Every part of the report must fail.

set slow_cells [get_cells u_clocks.u_smp2_mux.u_cell]

foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_name [lindex [get_property $pin clocks] 0]] eq "clk_smp"} {
    set leaf_net [get_nets -of_objects $pin]
    break
  }
}
foreach driver [get_pins -of_objects $leaf_net -filter "direction == output"] {
  lappend slow_cells [$driver instance]
}

# twenty times the delay of the test mux and the leaf buffer, early and late
set_timing_derate -early -cell_delay 20 $slow_cells
set_timing_derate -late -cell_delay 20 $slow_cells

set_max_transition -clock_path 0.001 [all_clocks]
