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
# route: both corners again. Slew and capacitance are repaired last, after the hold buffers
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

# Location, master and status of every cell before the repairs.
set placed {}
foreach inst [$block getInsts] {
  dict set placed $inst [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Unchanged cells are locked, so that only new and resized cells move: a resized cell keeps its
# origin and may overlap its neighbours until it is legalized.
proc unchanged_cell {inst} {
  upvar #0 placed placed
  if {![dict exists $placed $inst]} {
    return 0
  }
  lassign [dict get $placed $inst] location master
  expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]}
}
proc legalize_changed {} {
  upvar #0 placed placed
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[unchanged_cell $inst] && [lindex [dict get $placed $inst] 2] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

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

if {$pass in {hold hold_shift}} {
  # Hold on the routed wires' extraction, scaled to the loaded corners, with placement
  # estimates for the few nets that the earlier sessions changed. On route-9's ECO the
  # global-route estimate read +0.02 ns of hold at the fast corner after repair where the
  # extraction, and sign-off after the route, read -0.43 ns.
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build_dir/eco_before_$corner.spef
  }
  report_worst_slack -min > $report_dir/eco_${pass}_before.txt
  source flow/clock.tcl
  protect_divider_outputs
  repair_timing -hold -hold_margin 0.03
  legalize_changed
  report_worst_slack -min > $report_dir/eco_${pass}_after.txt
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
