source flow/setup.tcl
# after the tree: clocks propagated, port budgets from the tree's mean arrival
set ::clock_tree_built 1
load_stage $build_dir/hold.odb

# Global route. The route goes on through a small overflow, which the detailed router may still
# resolve; the congestion report keeps it, and the run's record states it.
#
# No timing repair here: in route-2 a single-threaded repair_design on global-route parasitics
# had not finished its first pass after 35 minutes. Timing is repaired on extracted parasitics
# in the ECO stage after detailed routing, inside an incremental global route there.
global_route -allow_congestion -verbose -congestion_report_file $report_dir/groute_congestion.rpt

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
