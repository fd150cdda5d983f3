source flow/setup.tcl
source flow/clock.tcl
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

# one H-tree over the core for each root; the divider flops stay on the clk_smp root
set roots {}
foreach name {u_smp_mux u_smp2_mux u_smp4_mux u_hclk_mux} {
  lappend roots [[clock_output_of [$block findInst u_clocks.$name.u_cell]] getNet]
}
set generator [clock_generator_cells]
set core [$block getCoreArea]
foreach net $roots {
  build_clock_htree $net [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] 400 $generator
}

# The multiplexer drives the divider flops and one small buffer in front of the clk_smp tree,
# so that the dividers see a sharp edge and the divided clocks start as early as they can.
delay_clock_root [lindex $roots 0] 1 sg13g2_buf_4 $generator
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# gates and inverters fed where their registers meet the domain's ungated registers
foreach pass {1 2 3} {
  foreach net $roots {
    attach_clock_cells $net [mean_latency [lindex [clock_sinks_below $net] 0]]
  }
  estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement

# The divided clocks start a divider, a buffer and a multiplexer after clk_smp. clk_smp is
# delayed at its root by whole buffers towards the divided clocks' mean, as far as its 2.7 ns
# insertion limit allows. A buf_4 stage in front of the tree measured 0.23 ns; later stages
# use the measured shift of the clk_smp mean.
proc domain_latencies {clock} {
  set values [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {clock_latency $pin}]
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}
lassign [domain_latencies clk_smp] smp_mean smp_latest
set divided_mean [expr {([lindex [domain_latencies clk_smp2] 0] + [lindex [domain_latencies clk_smp4] 0]) / 2}]
set remaining [expr {min($divided_mean - $smp_mean, 2.7 - $smp_latest)}]
puts [format "clk_smp registers: mean %.3f latest %.3f ns, divided mean %.3f ns" $smp_mean $smp_latest $divided_mean]
set stage 0.23
set count 0
while {$remaining > $stage / 2} {
  delay_clock_root [lindex $roots 0] 1 sg13g2_buf_4 $generator
  incr count
  estimate_parasitics -placement
  set before $smp_mean
  lassign [domain_latencies clk_smp] smp_mean smp_latest
  set stage [expr {$smp_mean - $before}]
  set remaining [expr {$remaining - $stage}]
}
puts [format "clk_smp root delay: %d buffers, clk_smp mean %.3f latest %.3f ns" $count $smp_mean $smp_latest]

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
