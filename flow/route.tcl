source flow/setup.tcl
load_stage $build_dir/cts.odb

# global route, with timing and antennas repaired on its estimate
global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_last_gasp -repair_tns 20
repair_timing -hold -hold_margin 0.03
repair_antennas -iterations 5 -ratio_margin 10

# Filler cells (no decap) go in ahead of detailed routing, which then routes around them cleanly.
detailed_placement
filler_placement $fill_cells
global_connect
audit_supplies
check_placement -verbose

detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $route_max_layer -verbose 1
check_antennas -report_file $report_dir/route_antenna.rpt

write_db $build_dir/route.odb
