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

# Timing on global-route parasitics, read before the fillers go in: once they are placed the
# router's routes no longer serve the estimate (EST-0005 in route-3).
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/groute_slack.txt
report_worst_slack -min >> $report_dir/groute_slack.txt
report_tns >> $report_dir/groute_slack.txt

# Antennas are repaired after detailed routing (route.tcl). Repaired here, the diodes' nets
# were routed again by an incremental global route in one thread, which took 44 minutes in
# route-3 and had not ended after 70 in route-2.

# Filler cells (no decap) go in ahead of detailed routing, which then routes around them cleanly.
filler_placement $fill_cells
global_connect
audit_supplies
check_placement -verbose

write_db $build_dir/groute.odb
