source flow/setup.tcl
# ECO on the routed database in five sessions (ECO_PASS), like the hold stage.
#
# setup: the slow corner alone on the extracted wires. Slew, capacitance and setup are repaired
# and legalized, and the wires stay as they are. With both corners loaded, a divided clock's
# latency mixes them (slow data against a fast strobe): on route-14's routed database this
# session read -0.62 ns before its repairs, where the slow corner alone reads -0.16 ns, and
# repair worked on paths that sign-off, one corner at a time, does not see. Setup at the typical
# and fast corners was met in route-13 and route-14, and the route session repairs slew and
# capacitance at both corners. Both corners' scaled SPEF files are written for the hold sessions.
#
# hold: the fast corner alone, on the extracted parasitics. With both corners loaded a divided
# clock takes the slow corner's latency up to its divider at the fast corner too: cts-8's
# global route read -1.50 ns of hold with both corners and -0.02 ns at the fast corner alone,
# and route-8's ECO, which repaired hold with both corners, added 2,055 hold buffers.
#
# hold_shift: the test mode at both corners (it holds no divided clock), as in the hold stage.
# route-9, whose ECO had no such session, signed off shift hold at -0.46 ns.
#
# route: the slow corner. Slew and capacitance are repaired last, after the hold buffers
# that load the nets they split (route-8 signed off 249 slew and 245 capacitance misses after
# its ECO), and every signal net is then routed again from its guide. The route must end without
# a router violation, and is written as eco_routed.odb.
#
# antenna: up to three rounds of antenna repair on eco_routed.odb, each kept only if the router
# ends it clean (flow/antenna.tcl).
set ::clock_tree_built 1
set pass $::env(ECO_PASS)
switch $pass {
  setup {
    set corners {slow}
    load_stage $build_dir/route.odb
  }
  hold {
    set corners {fast}
    load_stage $build_dir/eco_setup.odb
  }
  hold_shift {
    load_stage $build_dir/eco_hold.odb shift
  }
  route {
    set corners {slow}
    load_stage $build_dir/eco_hold_shift.odb
  }
  antenna {
    load_stage $build_dir/eco_routed.odb
  }
}
set block [ord::get_db_block]

# The port budgets count from the register at the mean clock arrival when the constraints are
# read, so they are read again after each extraction to count from the register that sign-off
# takes (the size stage does the same, see flow/size.tcl)
set session_mode [expr {$pass eq "hold_shift" ? "shift" : "flow"}]

source flow/legalize.tcl
record_placement

if {$pass eq "setup"} {
  # parasitics extracted from the routed wires, scaled for each corner as sign-off scales them.
  # Nets that the repairs below make have no extraction and read as ideal wires; the route
  # session's placement estimate sees them and resizes their drivers. Placement estimates under
  # the extraction in this session stopped repair_design with EST-0104 and repair_timing with
  # signal 11 (route-15's route.odb), as in eco-4.
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_before.spef
  foreach corner {slow fast} {
    exec python3 scripts/scale_spef.py $build_dir/eco_before.spef $build_dir/eco_before_$corner.spef $spef_scale($corner)
  }
  read_spef -corner slow $build_dir/eco_before_slow.spef
  read_constraints $session_mode
  report_worst_slack -max > $report_dir/eco_before.txt
  report_tns >> $report_dir/eco_before.txt

  # Slew and capacitance first: on route-3's layout the extracted wire capacitance of long nets
  # was two to four times the placement estimate (fanout6739's net 1.72 pF against 0.47), and
  # sign-off counted 2,113 slew and 773 capacitance misses at the slow corner.
  remove_fillers
  repair_design -cap_margin 20
  repair_timing -setup -skip_last_gasp -skip_gate_cloning -repair_tns 20
  legalize_changed
  report_worst_slack -max > $report_dir/eco_setup.txt
  report_tns >> $report_dir/eco_setup.txt
  write_db $build_dir/eco_setup.odb
  exit
}

# A delay cell goes only where setup has this room (ns, at the corners loaded): the library gives
# an sg13g2_dlygate4sd3_1 0.24 to 0.78 ns at the fast corner and 0.54 to 1.87 ns at the slow one.
set delay_cell sg13g2_dlygate4sd3_1
set delay_cell_setup_room 2.0
if {$pass in {hold hold_shift}} {
  # Hold on the routed wires' extraction, scaled to the loaded corners, with placement
  # estimates for the few nets that the earlier sessions changed. On route-9's ECO the
  # global-route estimate read +0.02 ns of hold at the fast corner after repair where the
  # extraction, and sign-off after the route, read -0.43 ns.
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build_dir/eco_before_$corner.spef
  }
  read_constraints $session_mode
  report_worst_slack -min > $report_dir/eco_${pass}_before.txt
  source flow/clock.tcl
  protect_divider_outputs
  repair_timing -hold -hold_margin 0.03
  report_worst_slack -min > $report_dir/eco_${pass}_after.txt

  # Once the repair has changed a net, the session times that net on its placement estimate. In
  # route-15 and route-16 it read u_engine.solve_settings[113] met at +0.046 ns after the repair,
  # on the start register's Q net at 0.089 pF, where the extraction gives 0.045 pF and sign-off
  # read -0.051 and -0.043 ns (eco-7). The extraction is read again, and each endpoint still under
  # the margin, with setup room on the same pin, gets a delay cell in front of it.
  foreach corner $corners {
    read_spef -corner $corner $build_dir/eco_before_$corner.spef
  }
  read_constraints $session_mode
  set file [open $report_dir/eco_${pass}_delay_cells.txt w]
  set paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max 0.03 -sort_by_slack]
  puts $file "endpoints under the hold margin of 0.03 ns on the extraction read again: [llength $paths]"
  # path objects do not outlive a change to the netlist: every reading comes before any insertion
  # (the paths of one search end with the next one)
  set under {}
  foreach path $paths {
    lappend under [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set found {}
  foreach item $under {
    set setup_path [lindex [find_timing_paths -path_delay max -to [get_pins [lindex $item 0]]] 0]
    lappend found [concat $item [get_property $setup_path slack]]
  }
  set count 0
  foreach item $found {
    lassign $item name hold setup
    if {$setup < $delay_cell_setup_room} {
      puts $file "$name: hold [format %.3f $hold] ns, setup [format %.3f $setup] ns: no room, left"
      continue
    }
    set cell_name eco_${pass}_delay_$count
    insert_buffer -buffer_cell $delay_cell -load_pins [list $name] -buffer_name $cell_name \
      -net_name ${cell_name}_net
    puts $file "$name: hold [format %.3f $hold] ns, setup [format %.3f $setup] ns: $delay_cell $cell_name"
    incr count
  }
  close $file
  legalize_changed
  report_worst_slack -min >> $report_dir/eco_${pass}_after.txt
  write_db $build_dir/eco_$pass.odb
  exit
}

# Antennas are repaired after the detailed route, in rounds, in a session of its own
# (ECO_PASS=antenna). A round reruns the router's first passes on the whole block (route-7's
# first round was still at 3,313 violations after four passes, 48 minutes in), and repair on the
# global route ahead of it was slower still: in eco-3 it inserted 2,576 diodes and then ran on
# one thread, with no further output, until the test was stopped 37 minutes later. What the
# rounds leave is a listed miss.
source flow/antenna.tcl
if {$pass eq "antenna"} {
  repair_antenna_round eco
  exit
}

# A global route gives the guides, and its incremental mode those of the nets that the repairs
# change.
global_route -allow_congestion
global_route -start_incremental

# Slew and capacitance on placement parasitics (the fitted wire RC): repair_design could not
# build its trees from this session's global route, which the routed wires of the unchanged
# nets confuse (RSZ-0074 in route-9).
#
# Capacitance and slew are repaired with a margin of 20%. route-14 signed off 4 slew misses after
# this session, 8% to 15% over the limit (two sg13g2_a22oi_1 gates each driving a wire buffer
# about 390 um away), read under the limit here.
#
# Capacitance was given its margin first. route-13 signed off 10 capacitance misses after
# this session, 2% to 15% over their limits (nine capture-memory A_DOUT pins against the memory's
# 64 fF, and u_ahb.read_select[5] at 309.7 fF against 300): the estimate reads the routed wires
# short, and the hold sessions load the memories' outputs after the setup session's repair.
estimate_parasitics -placement
repair_design -cap_margin 20 -slew_margin 20
report_worst_slack -max > $report_dir/eco_route.txt

# The setup session's buffers drive nets that its extraction does not hold, which it reads as
# ideal wires; this session's placement estimate sees them. In route-15 it read -1.33 ns here, on
# three sg13g2_buf_2 that the setup session's fan-out repair had put on
# g_lane[0].u_lane.probe_override's net, one driving 0.52 pF, and sign-off read -1.47 ns. Cells
# are resized, and no buffer is added or removed, so no net changes. The session holds the slow
# corner alone, at which setup and the electrical limits bind, so that no mixed clock latency
# reads as a miss (eco-5).
repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap \
  -skip_last_gasp -repair_tns 20
legalize_changed
report_worst_slack -max >> $report_dir/eco_route.txt
report_worst_slack -min >> $report_dir/eco_route.txt

# The incremental global route runs before the wires go, since in a test of this stage with
# the wires removed first it was still routing after 10 minutes on one thread.
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Every signal net is routed again from its guide. Keeping the wires of unchanged nets was
# slower: on route-5's route, after 3,335 hold buffers and 4,061 moved cells, the router's
# first pass counted 272,384 violations at 30% of the die (5,765 on the same route from
# guides), and kept wires had stopped the router with DRT-1010 in eco-1.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"

filler_placement $fill_cells
global_connect
audit_supplies
check_placement -verbose
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set violations [router_violations $report_dir/eco_drc.rpt]
puts "eco: the detailed route left $violations violations"
if {$violations > 0} {
  error "eco: the detailed route left $violations violations ($report_dir/eco_drc.rpt)"
}
write_db $build_dir/eco_routed.odb
