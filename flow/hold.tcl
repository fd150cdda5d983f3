source flow/setup.tcl
# Hold repair at the fast corner alone. With both corners loaded, a divided clock takes the slow
# corner's latency up to its divider at the fast corner too, and lo_clk, forwarded from a divided
# clock, likewise; repair then inserts buffers for hold misses that sign-off, which reads one
# corner at a time, does not have. Setup is repaired at the slow corner before and after.
set corners {fast}
set ::clock_tree_built 1
load_stage $build_dir/cts.odb
estimate_parasitics -placement

report_worst_slack -min > $report_dir/hold_before.txt
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose
global_connect
audit_supplies

estimate_parasitics -placement
report_worst_slack -min > $report_dir/hold_after.txt
report_checks -path_delay min -group_path_count 5 -corner fast > $report_dir/hold_paths.txt
report_design_area

write_db $build_dir/hold.odb
