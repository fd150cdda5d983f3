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
  foreach corner {slow fast} {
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
      set setup_path [lindex [find_timing_paths -path_delay max -to [timing_object $pin]] 0]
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
if {$pass eq "before_hold"} {
  save_figure hold_before [hold_reading ${::stage}_before]
  puts "endpoints under the hold margin: [list_hold_endpoints flow]"
  exit
}

if {$pass eq "before_hold_shift"} {
  save_figure hold_before_shift [hold_reading ${::stage}_before _shift]
  puts "endpoints under the hold margin in the test mode: [list_hold_endpoints shift flow]"
  exit
}

if {$pass eq "before"} {
  lassign [read_extraction ${::stage}_before] slack electrical
  save_figure slack_before $slack
  save_figure electrical_before $electrical
  # the pins with the least capacitance slack, least first
  report_check_types -max_capacitance -max_count 400 -digits 4 > $report_dir/${::stage}_capacitance.txt
  save_figure antennas_before [check_antennas -report_file $report_dir/${::stage}_antenna_before.rpt]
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
set setup_func {}
dict for {pin item} $hold_items {
  set setup_path [lindex [find_timing_paths -path_delay max -to [timing_object $pin]] 0]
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
