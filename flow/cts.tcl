source flow/setup.tcl
source flow/clock.tcl
source flow/clock_slew.tcl
source flow/repair.tcl
load_stage $build_dir/place.odb
set block [ord::get_db_block]

# clock generator at the core centre, fed from the clk_smp port
place_clock_generator PLACED
isolate_divider_outputs
buffer_clock_feed clk_smp sg13g2_buf_16

# trees under the clock gates, then under the clock inverters, which drive gates
foreach master {sg13g2_slgcp_1 sg13g2_inv_4} {
  foreach inst [$block getInsts] {
    if {[string match *.u_cell [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      build_clock_cell_tree $inst
    }
  }
}

# The cells and their trunks legal before the tree above them is measured.
detailed_placement
join_clock_cells_to_trunks 20
detailed_placement

# The same H-tree over the core for each root: four cells below every box for clk_smp and
# hclk, three for the divided clocks, which have a third of clk_smp's registers or fewer.
# The divider flops stay on the clk_smp root.
set roots {}
foreach name {u_smp_mux u_smp2_mux u_smp4_mux u_hclk_mux} {
  lappend roots [[clock_output_of [$block findInst u_clocks.$name.u_cell]] getNet]
}
set generator [clock_generator_cells]
set core [$block getCoreArea]
foreach net $roots levels {4 3 3 4} {
  build_clock_htree $net [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] 800 $levels $generator
}

# The divided clocks start a divider flop, its buffer and a multiplexer after the clk_smp
# root, and their trees are one level shorter. One delay cell in front of the clk_smp tree
# makes up most of the difference, so that the crossing window is left for the spread inside
# each tree. It is one fixed cell, not buffers counted out against the measured means, so
# that the balance between the domains follows from the structure.
set delay_cell [delay_clock_root [lindex $roots 0] 1 sg13g2_dlygate4sd2_1 $generator]
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# hclk's port registers are held within 0.5 ns of their mean at sign-off; the estimate reads
# the spread short (route-14: 0.32 ns estimated, 0.58 signed off for the same register), so
# registers more than 0.12 ns early are lifted.
lift_early_sinks [lindex $roots 3] sg13g2_buf_1 0.12 4 $generator
detailed_placement

# Clock-path slew on a global route (flow/clock_slew.tcl), with scan_clk's net from its port
# buffer to the test multiplexers, which the flow's constraints do not time as a clock: in
# route-22 an sg13g2_buf_2 drove it 1,800 um to the core centre, 1.32 ns at the slow corner.
set left [repair_clock_slew [list [port_inner_net scan_clk]] 5 $report_dir/cts_clock_slew.txt]
puts "clock nets over the slew targets after repair: [llength $left]"
estimate_parasitics -placement

proc arrival_at {name} {
  get_property [get_pins $name] arrival_max_rise
}
set divider_delay [expr {[arrival_at u_clocks.u_div2_buf.u_cell/X] - [arrival_at u_clocks.u_div2_buf.clk_in_reg/CLK]}]
set delay_name [$delay_cell getName]
set cell_delay [expr {[arrival_at $delay_name/X] - [arrival_at $delay_name/A]}]
puts [format "clk_smp delay cell %.3f ns, divider flop and buffer %.3f ns" $cell_delay $divider_delay]

# every clock net within the fanout limit of eight
set crowded {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [clock_loads_of $net]] > $clock_leaf_size} {
    lappend crowded "[$net getName] [llength [clock_loads_of $net]]"
  }
}
puts "clock nets over $clock_leaf_size loads: [llength $crowded] [lrange $crowded 0 9]"
write_db $build_dir/cts_tree.odb

# Read the constraints again: the port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints flow

estimate_parasitics -placement
repair_design
repair_setup
detailed_placement
check_placement -verbose
global_connect
audit_supplies

report_clock_skew > $report_dir/cts_skew.txt
report_clock_latency > $report_dir/cts_latency.txt
report_checks -path_delay max -group_path_count 5 -corner slow > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -corner fast > $report_dir/cts_hold.txt
report_worst_slack -max > $report_dir/cts_slack.txt
report_worst_slack -min >> $report_dir/cts_slack.txt
report_design_area

write_db $build_dir/cts.odb
