source flow/setup.tcl
# after the tree: clocks propagated, port budgets from the tree's mean arrival
set ::clock_tree_built 1
load_stage $build_dir/groute.odb

# The guides of the global route are kept in the database. The layers come from
# set_routing_layers in load_stage, and the router reaches Metal1 for pin access by itself.
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Antennas are counted here and repaired only in the ECO stage, which routes every net again:
# diodes placed here would be rerouted there all the same, and each round costs a pass of the
# router's first iterations (25 to 45 minutes in route-5).
check_antennas -report_file $report_dir/route_antenna.rpt

write_db $build_dir/route.odb
