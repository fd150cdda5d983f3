source flow/setup.tcl
# after the tree: clocks propagated, port budgets from the tree's mean arrival
set ::clock_tree_built 1
load_stage $build_dir/hold.odb

# Global route, with timing repaired on its estimate. The repairs sit inside an incremental
# global route, so that every new or moved cell gets guides: without them, route-1 left 523
# nets open although the detailed router reported no violation.
# The route goes on through a small overflow, which the detailed router may still resolve; the
# congestion reports keep it, and the run's record states it. (route-2: 57 gcells over by 1 to 8
# tracks at the south end of the beam-sum channel, where the stage-1 registers meet the pt_in pins.)
global_route -allow_congestion -verbose -congestion_report_file $report_dir/groute_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -skip_gate_cloning -repair_tns 20
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/groute_incremental.rpt

# antenna diodes, placed and routed by the repair itself
repair_antennas -iterations 5 -ratio_margin 10

# Filler cells (no decap) go in ahead of detailed routing, which then routes around them cleanly.
filler_placement $fill_cells
global_connect
audit_supplies
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/groute_slack.txt
report_worst_slack -min >> $report_dir/groute_slack.txt
report_tns >> $report_dir/groute_slack.txt

write_db $build_dir/groute.odb
