source flow/setup.tcl
# Resizing on the routed database after the ECO, at the slow corner alone on the database's own
# extraction, written as size.odb, in five sessions (SIZE_PASS).
#
# The ECO's route session routes every signal net again, so the wires that sign-off reads are not
# those that the ECO's setup session extracted: route-16 signed off -0.182 ns of setup where the
# route session had read -0.20 ns on its placement estimate, on other paths, and a capacitance
# miss (solution_cfg[233]_reg/Q at 303.5 fF against 300) on a net that the estimate gave 156 fF.
# On route-16's eco.odb this stage's extraction read the same -0.182 ns and 303.5 fF (eco-8).
#
# before: the extraction of eco.odb, with its worst setup slack, the pins over or nearest their
# capacitance limit and the nets over the antenna ratio. The extraction rewrites the wires at
# memory pins and ports in the session's database: the router, run after it in the same session,
# stopped with DRT-1010 (non-orthogonal wire) on 58 such nets, which it routes without error on
# the database as written (eco-8). So no session that extracts routes or writes the database.
#
# before_hold: hold at the fast corner alone on that extraction. With both corners loaded a
# divided clock's latency mixes them (flow/eco.tcl). The endpoints under the hold margin are
# listed for the resize session.
#
# before_hold_shift: the same in the test mode, at both corners (it holds no divided clock), with
# each listed endpoint's setup slack in that mode. route-17 signed off a func hold miss from
# scan_in[1] (-0.019 ns) and a shift removal miss from rst_smp_n (-0.026 ns on 4 endpoints): the
# ECO's hold sessions read the extraction of the wires before its route session routed every net
# again, and this stage read only the flow's constraints (+0.011 ns worst).
#
# resize: eco.odb with before's parasitics. Cells are resized, so that no net is made or removed,
# but for antenna buffers:
# - drivers over their capacitance limit take the next drive strength. At 90% of the limit, as
#   first written, route-17's stage also upsized u_ahb.element_cfg[66]_reg (272 fF), whose faster
#   Q then missed hold into a scan input by -0.057 ns, and the stage's result was not kept;
# - a gate on a net that breaks the antenna rule takes a size whose input has more gate area,
#   where the library has one (the ECO's diode rounds leave nets whose ratio the diodes do not
#   change, eco-7); where it has none, a buffer at the gate's pin takes the long wire, and only
#   then are nets made: the buffer's output net, routed from new guides with the net it splits;
# - each endpoint that a hold session listed gets a delay cell at its pin, where setup has room
#   for it in the flow's constraints at the slow corner and in the test mode;
# - repair_timing resizes for setup. With pin swaps and a margin of 0.05 ns as well, the session
#   read -0.014 ns but the extraction of the routed result -0.118 ns, against -0.036 and -0.044 ns
#   without them (eco-8).
# Only the resized cells and the cells they push are legalized, and the router, keeping every
# other wire, routes again what the new pins and moved cells leave open: size_routed.odb. A second
# round of the antenna step takes the nets that the route leaves over the ratio, and is kept only
# if the router ends it clean.
#
# after, after_hold and after_hold_shift: the same readings of size_routed.odb. It is kept as
# size.odb only if the router ended clean, no more nets break the antenna rule, the worst setup
# slack is no worse, no more pins break their capacitance or slew limit, and hold at the fast
# corner, and in the test mode, is met or no worse than before; otherwise size.odb is eco.odb
# unchanged. size.txt says which.
#
# Useful skew (skew step of the resize session). Route-21 signed off -0.258 ns on 27 endpoints in
# two groups, each clocked early against its launch (lane 0's configuration 0.23 ns, lane 1's
# rotator sums 0.60 ns) with 1.5 and 3.8 ns to spare on the paths that leave them, and no resize
# reaches those paths. The before session lists the registers whose data input misses setup on
# the extraction (build/STAGE_skew_candidates.txt: register, setup slack, worst slack at its
# output); the hold sessions list the hold slack at each of their other inputs (STAGE_hold_skew_*).
# The resize session delays each clock leaf's failing registers together by a chain of
# sg13g2_buf_2 at their clock pins (clock_skew_STAGE_N), until the slow corner's arrival there
# has grown by the miss and skew_margin, or by as much of it as is allowed, where:
# - the registers' outputs keep skew_out_room of setup slack after the delay;
# - no delayed register's clock arrives later than the clock's latest register did, so that the
#   tree's insertion and skew do not grow;
# - an input that has no setup room for a delay cell keeps the hold margin at the fast corner,
#   where the delay is taken as skew_fast_ratio of what the session reads at the slow corner. On
#   route-21's size2.odb one sg13g2_buf_1 added 0.119 to 0.211 ns at the slow corner and 0.046 to
#   0.086 ns at the fast one (runs/skew-1.rst), but the session reads the slow figure on new nets
#   without wires: in route-22's first size pass, with a ratio of 0.5, the hold at lane 0's
#   cfg[32] SCD fell by 0.111 ns on the routed wires for 0.141 ns read, to -0.007 ns, and the
#   stage kept nothing. The ratio is 1;
# - inputs with room whose hold would fall under the margin join the endpoints that get a delay
#   cell.
# A cell that takes the arrival past what is allowed is made sg13g2_buf_4, then sg13g2_buf_8,
# which are faster, and so is a cell whose slew at the clock pins is over skew_slew_limit.
# The keep rules judge the result with the rest of the stage.
#
# Where setup already fails, a result that removes capacitance, slew or antenna misses is kept
# with up to 0.010 ns less setup slack. In route-21 the first pass removed both capacitance
# misses and both antenna nets, and read -0.260 ns against -0.254 ns on the rerouted wires of an
# endpoint that no resize reaches, so that the strict rule kept none of it.
set ::clock_tree_built 1
set pass $::env(SIZE_PASS)

# A second pass takes the first one's result (SIZE_STAGE=size2 SIZE_INPUT=size) and names its
# files, reports and cells after itself.
set stage size
set stage_input eco
if {[info exists ::env(SIZE_STAGE)]} {
  set stage $::env(SIZE_STAGE)
  set stage_input $::env(SIZE_INPUT)
}
switch $pass {
  before - resize {
    set corners {slow}
    load_stage $build_dir/${::stage_input}.odb
  }
  before_clock {
    set corners {typ fast}
    load_stage $build_dir/${::stage_input}.odb
  }
  before_hold {
    set corners {fast}
    load_stage $build_dir/${::stage_input}.odb
  }
  before_hold_shift {
    set corners {slow fast}
    load_stage $build_dir/${::stage_input}.odb shift
  }
  after {
    set corners {slow}
    load_stage $build_dir/${::stage}_routed.odb
  }
  after_hold {
    set corners {fast}
    load_stage $build_dir/${::stage}_routed.odb
  }
  after_hold_shift {
    set corners {slow fast}
    load_stage $build_dir/${::stage}_routed.odb shift
  }
}
source flow/legalize.tcl
source flow/antenna.tcl
source flow/clock.tcl
source flow/clock_slew.tcl
source flow/clock_eco.tcl
set block [ord::get_db_block]

# The constraints are read again once the extraction is loaded. The port budgets count from a
# register whose clock arrival is the mean at the time the SDC is read (signoff's at_mean_arrival),
# so read on the database alone they take another register than sign-off does on its extraction:
# on route-18's final database the test mode read the removal check from rst_smp_n at +0.09 ns
# with both corners (+0.15 ns at the fast corner alone), against sign-off's -0.0227 ns, and
# -0.0227 ns with the constraints read again after the extraction.
set session_mode [expr {[string match *_shift $pass] ? "shift" : "flow"}]
proc read_constraints_again {} {
  read_constraints $::session_mode
}

# A figure that one session leaves for the next, in build/NAME.txt
proc save_figure {name value} {
  set file [open $::build_dir/${::stage}_$name.txt w]
  puts $file $value
  close $file
}
proc saved_figure {name} {
  set file [open $::build_dir/${::stage}_$name.txt]
  set value [string trim [read $file]]
  close $file
  if {![string is double -strict $value]} {
    error "${::stage}_$name.txt holds no number: '$value'"
  }
  return $value
}

# Extraction of the routed wires, scaled for the slow corner as sign-off scales it; the worst
# setup slack and the number of pins over their capacitance or slew limit are read back from the
# report.
proc read_extraction {name} {
  global build_dir report_dir platform_dir spef_scale
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {slow fast typ} {
    exec python3 scripts/scale_spef.py $build_dir/$name.spef $build_dir/${name}_$corner.spef $spef_scale($corner)
  }
  read_spef -corner slow $build_dir/${name}_slow.spef
  read_constraints_again
  report_worst_slack -max -digits 3 > $report_dir/$name.txt
  report_tns -digits 3 >> $report_dir/$name.txt
  report_check_types -max_capacitance -max_slew -violators -digits 4 >> $report_dir/$name.txt
  set file [open $report_dir/$name.txt]
  set text [read $file]
  close $file
  if {![regexp {worst slack max (-?[0-9.]+)} $text -> slack]} {
    error "no worst slack in $report_dir/$name.txt"
  }
  return [list $slack [regexp -all {\(VIOLATED\)} $text]]
}

# Hold at the loaded corners on an extraction that read_extraction wrote: the fast corner alone
# in the flow's constraints, both corners in the test mode (suffix _shift)
proc hold_reading {name {suffix ""}} {
  global build_dir report_dir corners
  foreach corner $corners {
    read_spef -corner $corner $build_dir/${name}_$corner.spef
  }
  read_constraints_again
  report_worst_slack -min -digits 3 > $report_dir/${name}_hold$suffix.txt
  set file [open $report_dir/${name}_hold$suffix.txt]
  set text [read $file]
  close $file
  if {![regexp {worst slack min (-?[0-9.]+)} $text -> slack]} {
    error "no worst hold slack in $report_dir/${name}_hold$suffix.txt"
  }
  return $slack
}

# Hold margin (ns) of the endpoints that get a delay cell, as in the ECO's hold sessions
set hold_margin 0.03

# The endpoints under the hold margin in this session, with their hold slack and, where the
# session loads the slow corner, their setup slack; and those that another session listed
# (file), with their setup slack in this one. Written to build/size_hold_NAME.txt as
# "pin hold setup" lines, setup "-" where not read. Path objects do not outlive the next
# search, so names and slacks are read first.
proc list_hold_endpoints {name {others ""}} {
  global build_dir corners hold_margin
  set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack]
  set under {}
  foreach path $paths {
    lappend under [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  if {$others ne ""} {
    foreach item [read_hold_endpoints $others] {
      lappend under [list [lindex $item 0] -]
    }
  }
  set file [open $build_dir/${::stage}_hold_$name.txt w]
  foreach item $under {
    lassign $item pin hold
    set setup -
    if {"slow" in $corners} {
      set setup_path [lindex [find_timing_paths -path_delay max -to [timing_object $pin] -sort_by_slack] 0]
      if {$setup_path ne ""} {
        set setup [get_property $setup_path slack]
      } else {
        set setup unconstrained
      }
    }
    puts $file "$pin $hold $setup"
  }
  close $file
  return [llength $paths]
}
# An endpoint by name: a pin, or a port
proc timing_object {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports $name]
  }
  return $object
}
proc read_hold_endpoints {name} {
  set file [open $::build_dir/${::stage}_hold_$name.txt]
  set items {}
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      error "${::stage}_hold_$name.txt: unparsed line '$line'"
    }
    lappend items $line
  }
  close $file
  return $items
}

# Port registers whose clock arrives late against the mean of their clock's port registers.
# Sign-off holds each within 3% of the period or 0.5 ns of that mean, whichever is more, and
# route-19 and route-20 signed off clk_smp at 0.5077 ns on lane 0's port registers, which no
# stage had read. The flow reads the arrival with the late derate (3.404 ns where sign-off read
# 3.236 ns in route-20), so the spread is scaled back by it. The resize session gives the leaf
# driver of each register beyond 90% of the limit the next drive strength, which the keep rules
# judge; the after session reads the spread again.
proc port_register_clock_pins {} {
  set found {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 20000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path endpoint_clock]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$clock eq "" || ![regexp {^(.*)/D$} $endpoint -> inst_name]} {
      continue
    }
    set clock_pin [get_pins -quiet $inst_name/CLK]
    if {$clock_pin ne ""} {
      dict set found [get_full_name $clock_pin] [get_name $clock]
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 20000 \
                  -endpoint_path_count 20000 -unique_paths_to_endpoint] {
    set clock [get_property $path startpoint_clock]
    set startpoint [get_full_name [get_property $path startpoint]]
    if {$clock ne "" && [regexp {^(.*)/Q$} $startpoint -> inst_name]} {
      set clock_pin [get_pins -quiet $inst_name/CLK]
      if {$clock_pin ne ""} {
        dict set found [get_full_name $clock_pin] [get_name $clock]
      }
    }
  }
  return $found
}
# Writes each clock's spread to the summary; returns the leaf drivers of the late registers
proc read_port_skew {when} {
  global summary
  set late_derate 1.05
  set arrivals {}
  dict for {pin clock} [port_register_clock_pins] {
    dict lappend arrivals $clock [list $pin [get_property [get_pins $pin] arrival_max_rise]]
  }
  set leaf_drivers {}
  dict for {clock items} $arrivals {
    set sum 0.0
    foreach item $items {
      set sum [expr {$sum + [lindex $item 1]}]
    }
    set mean [expr {$sum / [llength $items]}]
    set limit [expr {max(0.03 * [get_property [get_clocks $clock] period], 0.5)}]
    set worst 0.0
    foreach item $items {
      lassign $item pin arrival
      set spread [expr {($arrival - $mean) / $late_derate}]
      set worst [expr {max($worst, abs($spread))}]
      if {$spread > 0.9 * $limit} {
        set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            dict set leaf_drivers [[$iterm getInst] getName] $clock
          }
        }
      }
    }
    puts $summary "port skew $clock $when: [llength $items] port registers, worst spread\
      [format %.4f $worst] ns of [format %.3f $limit] (scaled by 1/$late_derate)"
  }
  return $leaf_drivers
}
# Registers whose data input misses setup in this session: "register slack output_slack" lines,
# the output slack the worst at the register's Q. Names and slacks are read before the next search.
proc write_skew_candidates {} {
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
  set misses {}
  foreach path $paths {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set file [open $::build_dir/${::stage}_skew_candidates.txt w]
  foreach item $misses {
    lassign $item pin slack
    if {![regexp {^(.*)/D$} $pin -> inst_name] || [get_pins -quiet $inst_name/CLK] eq ""
        || [get_pins -quiet $inst_name/Q] eq ""} {
      continue
    }
    set out [get_property [get_pins $inst_name/Q] slack_max]
    if {![string is double -strict $out]} {
      set out unconstrained
    }
    puts $file "$inst_name $slack $out"
  }
  close $file
}
proc read_skew_candidates {} {
  set file [open $::build_dir/${::stage}_skew_candidates.txt]
  set items {}
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      error "${::stage}_skew_candidates.txt: unparsed line '$line'"
    }
    lappend items $line
  }
  close $file
  return $items
}
# The hold slack at every input of the candidates but the clock, as "pin hold setup" lines in
# build/STAGE_hold_skew_NAME.txt, setup where the session loads the slow corner
proc write_skew_hold {name} {
  global corners
  set file [open $::build_dir/${::stage}_hold_skew_$name.txt w]
  foreach item [read_skew_candidates] {
    set inst_name [lindex $item 0]
    foreach pin [get_pins $inst_name/*] {
      if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "CLK"} {
        continue
      }
      set hold [get_property $pin slack_min]
      if {![string is double -strict $hold]} {
        continue
      }
      set setup -
      if {"slow" in $corners} {
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup]} {
          set setup unconstrained
        }
      }
      puts $file "[get_full_name $pin] $hold $setup"
    }
  }
  close $file
}

# The hold sessions place the clock repeaters that the before session planned (flow/clock_eco.tcl),
# after the reading that the keep rules compare, so that the endpoints that they list for delay
# cells are those under the margin with the repeaters in place. The new nets have no wires here.
# Their nets take the wire capacitance of their length at the slow corner's clock RC (flow/rc.tcl),
# which lets the reading count the repeaters' load delay: without it the first trial of this
# stage listed too few endpoints, and broke hold by -0.007 ns.
proc place_planned_clock_repeaters {} {
  global_route -start_incremental
  set split [clock_eco_apply $::build_dir/${::stage}_clock_plan.txt $::stage]
  foreach item $::clock_eco_new_nets {
    lassign $item net length
    set_load [expr {$length * $::clock_wire_capacitance}] [get_nets [$net getName]]
  }
  puts "clock repeaters placed for the hold reading: nets split [llength $split],\
    [llength $::clock_eco_new_nets] new nets with wire capacitance"
}
# pF/um, the clock wire of flow/rc.tcl
set clock_wire_capacitance 2.13721e-04

if {$pass eq "before_clock"} {
  foreach corner $corners {
    read_spef -corner $corner $build_dir/${::stage}_before_$corner.spef
  }
  read_constraints_again
  set file [open $report_dir/${::stage}_clock_plan.txt a]
  foreach note [clock_eco_plan_corners $build_dir/${::stage}_clock_plan.txt] {
    puts $file $note
  }
  close $file
  exit
}

if {$pass eq "before_hold"} {
  save_figure hold_before [hold_reading ${::stage}_before]
  place_planned_clock_repeaters
  puts "endpoints under the hold margin: [list_hold_endpoints flow]"
  write_skew_hold flow
  exit
}

if {$pass eq "before_hold_shift"} {
  save_figure hold_before_shift [hold_reading ${::stage}_before _shift]
  place_planned_clock_repeaters
  puts "endpoints under the hold margin in the test mode: [list_hold_endpoints shift flow]"
  write_skew_hold shift
  exit
}

if {$pass eq "before"} {
  lassign [read_extraction ${::stage}_before] slack electrical
  save_figure slack_before $slack
  save_figure electrical_before $electrical
  # the pins with the least capacitance slack, least first
  report_check_types -max_capacitance -max_count 400 -digits 4 > $report_dir/${::stage}_capacitance.txt
  save_figure antennas_before [check_antennas -report_file $report_dir/${::stage}_antenna_before.rpt]
  write_skew_candidates
  lassign [clock_eco_plan $build_dir/${::stage}_clock_plan.txt] planned notes
  set file [open $report_dir/${::stage}_clock_plan.txt w]
  puts $file "cells that take clock repeaters: $planned (build/masthead_pac/${::stage}_clock_plan.txt)"
  foreach note $notes {
    puts $file $note
  }
  close $file
  exit
}

if {$pass eq "after"} {
  lassign [read_extraction ${::stage}_after] slack electrical
  save_figure slack_after $slack
  save_figure electrical_after $electrical
  set summary [open $report_dir/${::stage}.txt a]
  read_port_skew after
  close $summary
  exit
}

if {$pass eq "after_hold"} {
  save_figure hold_after [hold_reading ${::stage}_after]
  exit
}

if {$pass eq "after_hold_shift"} {
  set hold_after_shift [hold_reading ${::stage}_after _shift]
  set hold_before_shift [saved_figure hold_before_shift]
  set hold_after [saved_figure hold_after]
  set hold_before [saved_figure hold_before]
  set summary [open $report_dir/${::stage}.txt a]
  set slack_before [saved_figure slack_before]
  set slack_after [saved_figure slack_after]
  set electrical_before [saved_figure electrical_before]
  set electrical_after [saved_figure electrical_after]
  set antennas_before [saved_figure antennas_before]
  set antennas_after [saved_figure antennas_after]
  set violations [saved_figure violations]
  puts $summary "router violations: $violations"
  puts $summary "nets over the antenna ratio: $antennas_before before, $antennas_after after"
  puts $summary "worst setup slack on the extraction: $slack_before ns before, $slack_after ns after"
  puts $summary "pins over their capacitance or slew limit: $electrical_before before, $electrical_after after"
  puts $summary "worst hold slack at the fast corner on the extraction: $hold_before ns before, $hold_after ns after"
  puts $summary "worst hold slack in the test mode on the extraction: $hold_before_shift ns before, $hold_after_shift ns after"
  set setup_kept [expr {$slack_after >= $slack_before
                         || ($slack_before < 0 && $slack_after >= $slack_before - 0.010
                             && ($electrical_after < $electrical_before || $antennas_after < $antennas_before))}]
  if {$violations == 0 && $antennas_after <= $antennas_before && $setup_kept
      && $electrical_after <= $electrical_before && $hold_after >= min($hold_before, 0)
      && $hold_after_shift >= min($hold_before_shift, 0)} {
    puts $summary "kept: ${::stage}.odb is ${::stage}_routed.odb"
    file copy -force $build_dir/${::stage}_routed.odb $build_dir/${::stage}.odb
  } else {
    puts $summary "not kept: ${::stage}.odb is ${::stage_input}.odb"
    file copy -force $build_dir/${::stage_input}.odb $build_dir/${::stage}.odb
  }
  close $summary
  exit
}

# resize
record_placement
set summary [open $report_dir/${::stage}.txt w]
read_spef -corner slow $build_dir/${::stage}_before_slow.spef
read_constraints_again
puts $summary "worst setup slack on the extraction before: [saved_figure slack_before] ns"

# Weak drivers. route-23 signed off setup -0.032 ns through an sg13g2_nand4_1 that drove 56.5 fF
# of wire to a clock gate's enable, 1.04 ns of slew and 1.00 ns of delay, and -0.005 ns through an
# sg13g2_nor2b_2 driving 167 fF (1.08 ns): the library has no larger size of either, and the
# resize below only resizes. A cell on a path within weak_margin of its setup requirement on the
# extraction, whose output slew is over weak_slew_limit and which has no larger size (buffers
# take a larger size instead), gets an sg13g2_buf_8 at its output that takes all of its loads. The
# drivers are read here, before anything changes, and buffered after the hold delay cells.
set weak_margin 0.05
set weak_slew_limit 0.5
set weak_buffer sg13g2_buf_8
proc weak_drivers {} {
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $::weak_margin -sort_by_slack] {
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [dict exists $found [get_full_name $pin]]} {
        continue
      }
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match sg13g2_buf_* $master] || [llength [larger_sizes $master]]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $::weak_slew_limit} {
        dict set found [get_full_name $pin] [list $master $slew $slack]
      }
    }
  }
  return $found
}

# pins over their capacitance limit, from the report's lines "pin limit cap slack"
set file [open $report_dir/${::stage}_capacitance.txt]
set near {}
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit cap slack]} {
    if {$cap > $limit} {
      lappend near [list $pin $limit $cap]
    }
  }
}
close $file

puts $summary "nets over the antenna ratio before: [saved_figure antennas_before]"
# ANTENNAGATEAREA of each cell's pins, from the cell library's LEF
set file [open $cell_lef]
set gate_area {}
foreach line [split [read $file] \n] {
  if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> lef_pin]} {
  } elseif {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
    dict set gate_area $macro $lef_pin $area
  }
}
close $file

# The drive strengths of a cell, by name (sg13g2_a21oi_1, _2, ...), that the flow may use
proc larger_sizes {master} {
  set sizes {}
  if {[regexp {^(sg13g2_.*_)(\d+)$} $master -> base size]} {
    foreach next {2 4 8 16} {
      set candidate $base$next
      if {$next > $size && [get_lib_cells -quiet */$candidate] ne "" && $candidate ni $::repair_dont_use} {
        lappend sizes $candidate
      }
    }
  }
  return $sizes
}
proc resize {inst master} {
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
}

set weak [weak_drivers]
puts $summary "weak drivers on paths within $weak_margin ns of setup: [dict size $weak]"

# Gate pins over the antenna ratio in a check_antennas report: the largest factor by which the
# cumulative ratio exceeds the required one at each pin.
proc antenna_pins {report} {
  set file [open $report]
  set over {}
  set pin ""
  set ratio 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      set pin [string map {\\ {}} $pin]
    } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\) \(VIOLATED\)} $line -> required]} {
      set factor [expr {$ratio / $required}]
      if {![dict exists $over $pin] || [dict get $over $pin] < $factor} {
        dict set over $pin $factor
      }
    }
  }
  close $file
  return $over
}

# A cell inserted in front of a load pin, at the pin's location; returns the net that it splits,
# whose wire the route then replaces
proc insert_at_pin {cell pin name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [$iterm getNet]
  insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  return $net
}

# Each gate pin over the antenna ratio takes a size of its cell with more gate area on that pin,
# where the library has one. Otherwise it gets a buffer at the pin, whose input has enough (the
# smallest whose gate area is 1.1 times what the ratio needs), and the long wire then ends at the
# buffer. The nets that the buffers split are returned: they and the buffers' output nets are
# routed again from new guides, with the old wires removed, once the global router's incremental
# mode is closed after the legalization.
proc repair_antenna_gates {report} {
  global summary gate_area block
  set over [antenna_pins $report]
  puts $summary "gate pins over the antenna ratio in [file tail $report]: [dict size $over]"
  set buffered {}
  dict for {pin factor} $over {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [sta::find_instance $inst_name]
    set master [get_property $inst ref_name]
    if {![dict exists $gate_area $master $pin_name]} {
      puts $summary "antenna $pin: ratio [format %.2f $factor] times the limit, no gate area for $master"
      continue
    }
    set area [dict get $gate_area $master $pin_name]
    set chosen ""
    foreach larger [larger_sizes $master] {
      if {[dict exists $gate_area $larger $pin_name] && [dict get $gate_area $larger $pin_name] > $area} {
        set chosen $larger
        if {[dict get $gate_area $larger $pin_name] >= 1.1 * $factor * $area} {
          break
        }
      }
    }
    if {$chosen eq ""} {
      lappend buffered [list $pin $factor $area]
      continue
    }
    resize $inst $chosen
    puts $summary "antenna $pin: ratio [format %.2f $factor] times the limit, $master to $chosen\
      (gate area $area to [dict get $gate_area $chosen $pin_name] um2)"
  }
  set changed_nets {}
  foreach item $buffered {
    lassign $item pin factor area
    set chosen ""
    foreach cell {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      if {[dict get $gate_area $cell A] >= 1.1 * $factor * $area} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      puts $summary "antenna $pin: ratio [format %.2f $factor] times the limit, no buffer with enough gate area, left"
      continue
    }
    set name ${::stage}_antenna_buffer_[incr ::antenna_buffers]
    lappend changed_nets [insert_at_pin $chosen $pin $name]
    puts $summary "antenna $pin: ratio [format %.2f $factor] times the limit, $chosen $name at the pin\
      (gate area $area to [dict get $gate_area $chosen A] um2)"
  }
  return $changed_nets
}

# Legalize what changed, route the nets that antenna buffers split from new guides, fill and route.
proc route_changes {changed_nets drc_report} {
  global fill_cells router_end_iterations summary placed
  legalize_changed
  # Counted before the fillers come back, since a new filler may take a removed filler's handle
  # (route-17's count after them read 71,248 cells resized). A new antenna buffer may still take
  # one and count as resized.
  set resized 0
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $placed $inst] && ![unchanged_cell $inst]} {
      lassign [dict get $placed $inst] location master
      if {$master ne [[$inst getMaster] getName]} {
        incr resized
      } else {
        incr moved
      }
    }
  }
  puts $summary "cells resized: $resized, moved and not resized: $moved"
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # The mode is closed after resizes alone too, so that the nets of a resized cell get guides for
  # its new pins. route-21's second antenna round upsized fanout8894 with no net split, left the
  # mode open, and sign-off found its input and output nets partly unrouted.
  if {$::incremental_open} {
    global_route -end_incremental
    set ::incremental_open 0
  }
  filler_placement $fill_cells
  global_connect
  audit_supplies
  check_placement -verbose
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $router_end_iterations
  return [router_violations $drc_report]
}
set antenna_buffers -1

remove_fillers
# The global router's callbacks follow the resizes: without its incremental mode open, the
# resizer stopped with signal 11 in GlobalRouter::addDirtyNet on route-16's eco.odb. The mode is
# closed before each detailed route, which gives the nets of new and resized cells their guides.
global_route -start_incremental
set incremental_open 1

foreach item $near {
  lassign $item pin limit cap
  regexp {^(.*)/[^/]+$} $pin -> inst_name
  set inst [sta::find_instance $inst_name]
  set master [get_property $inst ref_name]
  set larger [lindex [larger_sizes $master] 0]
  if {$larger eq ""} {
    puts $summary "capacitance $pin: $cap pF of $limit, no larger cell for $master, left"
    continue
  }
  resize $inst $larger
  puts $summary "capacitance $pin: $cap pF of $limit, $master to $larger"
}
set changed_nets [repair_antenna_gates $report_dir/${::stage}_antenna_before.rpt]

# the clock repeaters that the before session planned (flow/clock_eco.tcl)
set clock_split [clock_eco_apply $build_dir/${::stage}_clock_plan.txt $::stage]
lappend changed_nets {*}$clock_split
set file [open $build_dir/${::stage}_clock_plan.txt]
foreach line [split [string trim [read $file]] \n] {
  if {$line ne ""} {
    puts $summary "clock repeaters: [lindex $line 1] in front of [lindex $line 0] ([lindex $line 2])"
  }
}
close $file
puts $summary "clock nets split by repeaters: [llength $clock_split]"

set leaf_drivers [read_port_skew before]
dict for {inst_name clock} $leaf_drivers {
  set inst [sta::find_instance $inst_name]
  set master [get_property $inst ref_name]
  set larger [lindex [larger_sizes $master] 0]
  if {$larger eq ""} {
    puts $summary "port skew $clock: leaf driver $inst_name ($master) has no larger size, left"
    continue
  }
  resize $inst $larger
  puts $summary "port skew $clock: leaf driver $inst_name, $master to $larger"
}

# Delay cells at the endpoints under the hold margin. A cell goes only where setup has this room
# (ns) in the flow's constraints at the slow corner, read here, and in the test mode at both
# corners, read by its hold session: the library gives an sg13g2_dlygate4sd3_1 0.24 to 0.78 ns at
# the fast corner and 0.54 to 1.87 ns at the slow one.
set delay_cell sg13g2_dlygate4sd3_1
set delay_cell_setup_room 2.0
# An endpoint's setup slack is that of the first path of find_timing_paths -sort_by_slack. Without
# the option the first path is that of the first path group, and route-22's first size pass read
# the D inputs of lane 0's configuration registers, which miss setup, as having room for a delay
# cell.
set hold_items {}
foreach item [concat [read_hold_endpoints flow] [read_hold_endpoints shift]] {
  lassign $item pin hold setup_shift
  if {![dict exists $hold_items $pin]} {
    dict set hold_items $pin [list $hold $setup_shift]
  } else {
    lassign [dict get $hold_items $pin] known_hold known_setup
    if {$hold ne "-" && ($known_hold eq "-" || $hold < $known_hold)} {
      set known_hold $hold
    }
    if {$setup_shift ne "-"} {
      set known_setup $setup_shift
    }
    dict set hold_items $pin [list $known_hold $known_setup]
  }
}
# Useful skew, as the header says
set skew_cell sg13g2_buf_2
set skew_margin 0.05
set skew_out_room 0.2
set skew_fast_ratio 1.0
set skew_max_cells 4
set skew_larger {sg13g2_buf_4 sg13g2_buf_8}
# The slow corner's slew at the delayed clock pins, read on the new net without wires, at most
# this, or the cell takes a larger size: in route-22 an sg13g2_buf_1 on four clock pins signed
# off 171.5 ps at the typical corner against the SDC's 150.
set skew_slew_limit 0.12
# A miss under skew_least is not sought. One cell is placed where less than its delay is sought,
# if what is allowed covers skew_one_cell (an sg13g2_buf_2 read 0.128 to 0.136 ns at the slow
# corner in route-24's first pass): with one cell's delay as the least sought, route-23's second
# pass left seven registers that missed by 0.055 to 0.082 ns with 0.169 to 0.298 ns allowed, and
# route-23 signed off -0.032 ns.
set skew_least 0.02
set skew_one_cell 0.15
# a further cell is added while this much of what is allowed is left
set skew_room 0.05
# the hold slack at each candidate input: the least of the flow's (fast corner) and the test
# mode's (both corners), with the test mode's setup slack
set skew_hold {}
foreach item [concat [read_hold_endpoints skew_flow] [read_hold_endpoints skew_shift]] {
  lassign $item pin hold setup_shift
  if {[dict exists $skew_hold $pin]} {
    lassign [dict get $skew_hold $pin] known_hold known_setup
    set hold [expr {min($hold, $known_hold)}]
    if {$setup_shift eq "-"} {
      set setup_shift $known_setup
    }
  }
  dict set skew_hold $pin [list $hold $setup_shift]
}
# candidates by the clock net at their clock pin
set skew_groups {}
foreach item [read_skew_candidates] {
  lassign $item inst_name slack out
  set net [[sta::sta_to_db_pin [get_pins $inst_name/CLK]] getNet]
  dict lappend skew_groups [$net getName] $item
}
proc has_delay_room {pin setup_shift} {
  set setup_path [lindex [find_timing_paths -path_delay max -to [timing_object $pin] -sort_by_slack] 0]
  set setup [expr {$setup_path eq "" ? "unconstrained" : [get_property $setup_path slack]}]
  foreach value [list $setup $setup_shift] {
    if {$value ne "unconstrained" && (![string is double -strict $value] || $value < $::delay_cell_setup_room)} {
      return 0
    }
  }
  return 1
}
# the latest clock arrival at a register of each clock, which no delayed register passes, so that
# neither insertion nor skew grows
set latest_arrival {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $latest_arrival $name] || [dict get $latest_arrival $name] < $arrival} {
      dict set latest_arrival $name $arrival
    }
  }
}
set skew_buffers 0
dict for {net_name items} $skew_groups {
  set need 0.0
  set out_room inf
  set clock_pins {}
  foreach item $items {
    lassign $item inst_name slack out
    set need [expr {max($need, $skew_margin - $slack)}]
    if {$out ne "unconstrained"} {
      set out_room [expr {min($out_room, $out - $skew_out_room)}]
    }
    lappend clock_pins $inst_name/CLK
  }
  # the most delay that the inputs without room for a delay cell allow
  set hold_room inf
  set with_room {}
  foreach item $items {
    set inst_name [lindex $item 0]
    dict for {pin value} $skew_hold {
      if {[string first $inst_name/ $pin] != 0} {
        continue
      }
      lassign $value hold setup_shift
      if {[has_delay_room $pin $setup_shift]} {
        lappend with_room $pin $value
      } else {
        set hold_room [expr {min($hold_room, ($hold - $hold_margin) / $skew_fast_ratio)}]
      }
    }
  }
  set arrival [get_property [get_pins [lindex $clock_pins 0]] arrival_max_rise]
  set latest_room inf
  foreach clock [get_property [get_pins [lindex $clock_pins 0]] clocks] {
    set latest_room [expr {min($latest_room, [dict get $latest_arrival [get_name $clock]] - $arrival)}]
  }
  set allowed [expr {min($out_room, $hold_room, $latest_room)}]
  set group "skew $net_name ([llength $items] registers, first [lindex $items 0 0]):\
    delay sought [format %.3f $need] ns, allowed [format %.3f $allowed] ns (outputs [format %.3f $out_room],\
    hold [format %.3f $hold_room], latest register [format %.3f $latest_room])"
  # where less is allowed than sought, the registers are delayed by what is allowed
  set need [expr {min($need, $allowed)}]
  if {$need < $skew_least || $allowed < $skew_one_cell} {
    puts $summary "$group: left"
    continue
  }
  set added 0.0
  set cells 0
  set masters {}
  while {$added < $need && $cells < $skew_max_cells} {
    # a further cell is added only if some room is left
    if {$allowed - $added < $skew_room} {
      break
    }
    set name clock_skew_${::stage}_$skew_buffers
    incr skew_buffers
    incr cells
    set iterm [sta::sta_to_db_pin [get_pins [lindex $clock_pins 0]]]
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    set split [[sta::sta_to_db_pin [get_pins [lindex $clock_pins 0]]] getNet]
    insert_buffer -buffer_cell $skew_cell -load_pins $clock_pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
    lappend changed_nets $split
    # insert_buffer appends a number to the net's name, so the new net is found at the load pins
    set net [[sta::sta_to_db_pin [get_pins [lindex $clock_pins 0]]] getNet]
    $net setSigType CLOCK
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set driver_inst [$driver getInst]
        $driver_inst setSourceType TIMING
      }
    }
    set added [expr {[get_property [get_pins [lindex $clock_pins 0]] arrival_max_rise] - $arrival}]
    # a cell that passes what is allowed takes a larger size, which is faster
    foreach larger $skew_larger {
      if {$added <= $allowed} {
        break
      }
      resize [sta::find_instance [$driver_inst getName]] $larger
      set added [expr {[get_property [get_pins [lindex $clock_pins 0]] arrival_max_rise] - $arrival}]
    }
    # and a cell whose edge is too slow at the clock pins likewise
    foreach larger $skew_larger {
      set slew 0.0
      foreach clock_pin $clock_pins {
        set slew [expr {max($slew, [get_property [get_pins $clock_pin] slew_max])}]
      }
      if {$slew <= $skew_slew_limit || [lsearch $skew_larger [[$driver_inst getMaster] getName]] >= [lsearch $skew_larger $larger]} {
        continue
      }
      resize [sta::find_instance [$driver_inst getName]] $larger
      set added [expr {[get_property [get_pins [lindex $clock_pins 0]] arrival_max_rise] - $arrival}]
    }
    lappend masters [[$driver_inst getMaster] getName]
  }
  puts $summary "$group: $cells cells ([join $masters {, }]), [format %.3f $added] ns at the slow corner on the wires before"
  # inputs with room whose hold would fall under the margin get a delay cell
  foreach {pin value} $with_room {
    lassign $value hold setup_shift
    set expected [format %.6f [expr {$hold - $skew_fast_ratio * $added}]]
    if {$expected < $hold_margin} {
      if {[dict exists $hold_items $pin]} {
        set setup_shift [lindex [dict get $hold_items $pin] 1]
      }
      dict set hold_items $pin [list $expected $setup_shift]
      puts $summary "skew $pin: hold [format %.3f $hold] ns, [format %.3f $expected] ns expected after the delay"
    }
  }
}
puts $summary "skew buffers: $skew_buffers"

set setup_func {}
dict for {pin item} $hold_items {
  set setup_path [lindex [find_timing_paths -path_delay max -to [timing_object $pin] -sort_by_slack] 0]
  if {$setup_path ne ""} {
    dict set setup_func $pin [get_property $setup_path slack]
  } else {
    dict set setup_func $pin unconstrained
  }
}
set delay_cells 0
dict for {pin item} $hold_items {
  lassign $item hold setup_shift
  set setup [dict get $setup_func $pin]
  set room 1
  foreach value [list $setup $setup_shift] {
    if {$value ne "unconstrained" && (![string is double -strict $value] || $value < $delay_cell_setup_room)} {
      set room 0
    }
  }
  if {!$room} {
    puts $summary "hold $pin: hold $hold ns, setup $setup ns (flow), $setup_shift ns (test mode): no room, left"
    continue
  }
  # An output port takes the delay cell in front of its buffer: every data port has one (route-20
  # signed off lo_phase[16]'s hold in the test mode at -0.005 ns, which this stage had listed).
  set load $pin
  if {[get_pins -quiet $pin] eq ""} {
    set load ""
    set drivers {}
    foreach iterm [[[$block findBTerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] == 1 && [string match sg13g2_buf_* [[[lindex $drivers 0] getMaster] getName]]} {
      set load [[lindex $drivers 0] getName]/A
    }
    if {$load eq ""} {
      puts $summary "hold $pin: hold $hold ns: an output port without a buffer, left"
      continue
    }
  }
  set name ${::stage}_hold_delay_$delay_cells
  if {[catch {insert_at_pin $delay_cell $load $name} net]} {
    puts $summary "hold $pin: hold $hold ns: insert_buffer failed ($net), left"
    continue
  }
  lappend changed_nets $net
  puts $summary "hold $pin: hold $hold ns, setup $setup ns (flow), $setup_shift ns (test mode): $delay_cell $name at $load"
  incr delay_cells
}
puts $summary "delay cells for hold: $delay_cells of [dict size $hold_items] endpoints under the margin of $hold_margin ns"

set weak_buffers 0
dict for {pin item} $weak {
  lassign $item master slew slack
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  if {[llength [$net getBTerms]]} {
    puts $summary "weak driver $pin ($master): slew [format %.3f $slew] ns, drives a port, left"
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set name ${::stage}_drive_$weak_buffers
  insert_buffer -buffer_cell $weak_buffer -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  lappend changed_nets $net
  incr weak_buffers
  puts $summary "weak driver $pin ($master): slew [format %.3f $slew] ns on a path at [format %.3f $slack] ns,\
    $weak_buffer $name takes its [llength $loads] loads"
}

repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap \
  -skip_last_gasp -repair_tns 100
set violations [route_changes $changed_nets $report_dir/${::stage}_drc.rpt]
set antennas [check_antennas -report_file $report_dir/${::stage}_antenna_1.rpt]
puts $summary "round 1: router violations $violations, nets over the antenna ratio $antennas"
write_db $build_dir/${::stage}_routed.odb

# A second round on the nets that the route leaves over the antenna ratio, kept only if the router
# ends it clean: on route-16's eco.odb the first round cleared its 4 nets and left 2 others, one
# on a driver that it had upsized (eco-8).
if {$violations == 0 && $antennas > 0} {
  record_placement
  remove_fillers
  if {!$incremental_open} {
    global_route -start_incremental
    set incremental_open 1
  }
  set changed_nets [repair_antenna_gates $report_dir/${::stage}_antenna_1.rpt]
  set violations_2 [route_changes $changed_nets $report_dir/${::stage}_drc_2.rpt]
  set antennas_2 [check_antennas -report_file $report_dir/${::stage}_antenna_2.rpt]
  puts $summary "round 2: router violations $violations_2, nets over the antenna ratio $antennas_2"
  if {$violations_2 == 0} {
    puts $summary "round 2 kept"
    set antennas $antennas_2
    write_db $build_dir/${::stage}_routed.odb
  } else {
    puts $summary "round 2 discarded"
  }
}
save_figure violations $violations
save_figure antennas_after $antennas
close $summary
