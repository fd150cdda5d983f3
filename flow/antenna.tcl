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

# Rounds of antenna repair on the routed wires of $build_dir/${stage}_routed.odb: diodes where a
# net breaks the ratio, then the router again, which reroutes only what changed. The fillers make
# way for the diodes and come back after them (in route-3 the diodes found no room among them:
# DPL-0036). check_antennas returns the number of nets that still break the rule.
#
# A round is kept only if the router ends it without a violation. In route-10 the round's route
# ran its 64 iterations and ended with 22 shorts between g_lane[3].u_lane.cfg[18] and the Metal5
# straps, which the stage kept, and sign-off then failed routing and LVS. Each round's route is
# now held to router_end_iterations iterations; a round that leaves violations is discarded and
# ${stage}.odb is then the route before it. ${stage}_antenna_round.txt says which rounds were
# kept.
#
# Later rounds, with larger margins, take the nets that the first leaves. On route-13's routed
# database (ant-2) one round at a margin of 10% took 87 nets to 13, 12 of which had been in the
# first list, a second at 30% took them to 3, and a third at 50% to 1.
set router_end_iterations 20
set antenna_margins {10 30 50}
proc repair_antenna_round {stage} {
  global report_dir build_dir fill_cells router_end_iterations antenna_margins
  set before [check_antennas -report_file $report_dir/${stage}_antenna_0.rpt]
  set summary [open $report_dir/${stage}_antenna_round.txt w]
  puts $summary "nets over the antenna ratio before the rounds: $before"
  file copy -force $report_dir/${stage}_antenna_0.rpt $report_dir/${stage}_antenna.rpt
  # the database that the next round starts from and that the stage writes
  set kept $build_dir/${stage}_routed.odb
  set round 0
  foreach margin $antenna_margins {
    if {$before == 0} {
      break
    }
    incr round
    remove_fillers
    repair_antennas -ratio_margin $margin
    filler_placement $fill_cells
    global_connect
    audit_supplies
    detailed_route -output_drc $report_dir/${stage}_antenna_drc_$round.rpt -verbose 1 \
      -droute_end_iter $router_end_iterations
    set violations [router_violations $report_dir/${stage}_antenna_drc_$round.rpt]
    set after [check_antennas -report_file $report_dir/${stage}_antenna_$round.rpt]
    puts $summary "round $round, margin $margin%: router violations $violations,\
      nets over the antenna ratio after it $after"
    if {$violations == 0} {
      puts $summary "round $round kept"
      file copy -force $report_dir/${stage}_antenna_$round.rpt $report_dir/${stage}_antenna.rpt
      set kept $build_dir/${stage}_antenna_round_$round.odb
      write_db $kept
      set before $after
    } else {
      puts $summary "round $round discarded: the stage keeps the route before it, with $before nets\
        over the ratio"
      break
    }
  }
  if {$round == 0} {
    puts $summary "no round needed"
  }
  close $summary
  file copy -force $kept $build_dir/${stage}.odb
}
