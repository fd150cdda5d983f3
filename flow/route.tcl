source flow/setup.tcl
# after the tree: clocks propagated, port budgets from the tree's mean arrival
set ::clock_tree_built 1
load_stage $build_dir/groute.odb

# The guides of the global route are kept in the database. The layers come from
# set_routing_layers in load_stage, and the router reaches Metal1 for pin access by itself.
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
write_db $build_dir/route_drt.odb

# Antenna repair on the routed wires: diodes where a net breaks the ratio, then the router
# again, which reroutes only what changed. At most three rounds; check_antennas returns the
# number of nets that still break the rule. The fillers make way for the diodes and come back
# after them (in route-3 the diodes found no room: DPL-0036).
set round 0
while {[check_antennas -report_file $report_dir/route_antenna_$round.rpt] > 0 && $round < 3} {
  incr round
  remove_fillers
  repair_antennas -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  audit_supplies
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/route_antenna.rpt

write_db $build_dir/route.odb
