# Violations that the detailed router left, counted in its -output_drc report. A report that is
# missing is an error, never a count of zero.
proc router_violations {report} {
  if {![file exists $report]} {
    error "router report $report is missing"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# One round of antenna repair on the routed wires of $build_dir/${stage}_routed.odb: diodes where
# a net breaks the ratio, then the router again, which reroutes only what changed. The fillers
# make way for the diodes and come back after them (in route-3 the diodes found no room among
# them: DPL-0036). check_antennas returns the number of nets that still break the rule.
#
# The round is kept only if the router ends it without a violation. In route-10 the round's
# route ran its 64 iterations and ended with 22 shorts between g_lane[3].u_lane.cfg[18] and the
# Metal5 straps, which the stage kept, and sign-off then failed routing and LVS. The round's
# route is now held to router_end_iterations iterations; a round that leaves violations is
# discarded, ${stage}.odb is then the route before it, and ${stage}_antenna_round.txt says so.
set router_end_iterations 20
proc repair_antenna_round {stage} {
  global report_dir build_dir fill_cells router_end_iterations
  set before [check_antennas -report_file $report_dir/${stage}_antenna_0.rpt]
  set summary [open $report_dir/${stage}_antenna_round.txt w]
  puts $summary "nets over the antenna ratio before the round: $before"
  if {$before == 0} {
    puts $summary "no round needed"
    close $summary
    file copy -force $report_dir/${stage}_antenna_0.rpt $report_dir/${stage}_antenna.rpt
    write_db $build_dir/${stage}.odb
    return
  }
  remove_fillers
  repair_antennas -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  audit_supplies
  detailed_route -output_drc $report_dir/${stage}_antenna_drc.rpt -verbose 1 \
    -droute_end_iter $router_end_iterations
  set violations [router_violations $report_dir/${stage}_antenna_drc.rpt]
  set after [check_antennas -report_file $report_dir/${stage}_antenna_1.rpt]
  puts $summary "router violations after the round: $violations"
  puts $summary "nets over the antenna ratio after the round: $after"
  if {$violations == 0} {
    puts $summary "round kept"
    file copy -force $report_dir/${stage}_antenna_1.rpt $report_dir/${stage}_antenna.rpt
    write_db $build_dir/${stage}.odb
  } else {
    puts $summary "round discarded: ${stage}.odb is the route before it, with $before nets over the ratio"
    file copy -force $report_dir/${stage}_antenna_0.rpt $report_dir/${stage}_antenna.rpt
    file copy -force $build_dir/${stage}_routed.odb $build_dir/${stage}.odb
  }
  close $summary
}
