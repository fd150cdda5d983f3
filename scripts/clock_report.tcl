# One corner a session, run by scripts/clock_report.sh from the repository root, which sets
# CLOCK_REPORT_ODB, CLOCK_REPORT_CORNER and, where given, CLOCK_REPORT_SPEF and CLOCK_REPORT_EXTRA.

set_thread_count 4

set design masthead_pac
set odb $::env(CLOCK_REPORT_ODB)
set corner $::env(CLOCK_REPORT_CORNER)
set spef [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : ""}]
set extra [expr {[info exists ::env(CLOCK_REPORT_EXTRA)] ? $::env(CLOCK_REPORT_EXTRA) : ""}]

set insertion_limit(clk_smp) 2.7
set insertion_limit(clk_smp2) 3.0
set insertion_limit(clk_smp4) 3.0
set skew_limit 0.6
set crossing_limit 0.4
set pair_clocks {clk_smp clk_smp2 clk_smp4 lo_clk hclk}

set failures {}
proc fail {text} {
  global failures corner
  lappend failures $text
  puts "FAIL $corner $text"
}

# views of the corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner_suffix(slow) {stdcell slow_1p08V_125C macro slow_1p08V_125C}
set corner_suffix(fast) {stdcell fast_1p32V_m40C macro fast_1p32V_m55C}
if {![info exists corner_suffix($corner)]} {
  error "unknown corner $corner"
}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_suffix($corner) stdcell].lib
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $platform_dir/lib/${master}_[dict get $corner_suffix($corner) macro].lib
}
read_db $odb

# parasitics, read again after the SDC because its port loads come later
proc load_parasitics {} {
  global spef platform_dir
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }
}
load_parasitics
set clock_tree_built 1
read_sdc constraints/$design.func.sdc
if {$extra ne ""} {
  source $extra
}
set_propagated_clock [all_clocks]
load_parasitics

# hclk has no common period with the divided clocks because it is asynchronous to them
suppress_message STA 1010
puts "corner $corner, database $odb"
puts "parasitics [expr {$spef ne {} ? $spef : {estimated from placement, no SPEF given}}]"
if {$extra ne ""} {
  puts "extra constraints $extra"
}

# sinks and their clock arrivals
# A register on an inverted clock takes the clock's falling edge, and its pin then falls
# before it rises. Its insertion counts from the falling edge.
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set registers {}
set macros {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    continue
  }
  if {[llength $clocks] > 1} {
    puts "note: [get_full_name $pin] is reached by $clocks"
  }
  set clock [lindex $clocks 0]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set latency $rise
  if {$fall < $rise} {
    set latency [expr {$rise - [get_property [get_clocks $clock] period] / 2.0}]
  }
  set instance [get_full_name [$pin instance]]
  set entry [list $clock $latency [get_full_name $pin] [$pin instance]]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    dict set macros $instance $entry
  } else {
    dict set registers $instance $entry
  }
}

# insertion and skew by domain
puts ""
puts "insertion from the clock's port and skew within the domain (late arrival, ns)"
puts [format "%-9s %7s %8s %8s %6s %7s %6s  %s" domain sinks min max limit skew limit "latest sink"]
foreach clock $clock_names {
  set sinks [dict filter $registers script {instance entry} {expr {[lindex $entry 0] eq $clock}}]
  if {[dict size $sinks] == 0} {
    continue
  }
  set low 1e9
  set high -1e9
  dict for {instance entry} $sinks {
    set latency [lindex $entry 1]
    if {$latency < $low} {
      set low $latency
    }
    if {$latency > $high} {
      set high $latency
      set latest [lindex $entry 2]
    }
  }
  set skew [expr {$high - $low}]
  set limit [expr {[info exists insertion_limit($clock)] ? [format %.2f $insertion_limit($clock)] : "-"}]
  puts [format "%-9s %7d %8.3f %8.3f %6s %7.3f %6.2f  %s" $clock [dict size $sinks] $low $high $limit $skew $skew_limit $latest]
  if {[info exists insertion_limit($clock)] && $high > $insertion_limit($clock)} {
    fail [format "insertion %s %.3f ns over %.2f at %s" $clock $high $insertion_limit($clock) $latest]
  }
  if {$skew > $skew_limit} {
    fail [format "skew %s %.3f ns over %.2f" $clock $skew $skew_limit]
  }
}

puts ""
puts "macro clock pins, apart from the skew above (ns)"
dict for {instance entry} $macros {
  lassign $entry clock latency pin cell
  set limit [expr {[info exists insertion_limit($clock)] ? [format %.2f $insertion_limit($clock)] : "-"}]
  puts [format "%-9s %8.3f %6s  %s" $clock $latency $limit $pin]
  if {[info exists insertion_limit($clock)] && $latency > $insertion_limit($clock)} {
    fail [format "insertion %s %.3f ns over %.2f at macro pin %s" $clock $latency $insertion_limit($clock) $pin]
  }
}

# crossing skew at registers that exchange data
# The pairs come from the timing graph with case analysis applied, so scan and reset pins
# are left out and only the functional data paths count.
set skipped_pins {SCD SCE RESET_B SET_B}
foreach clock {clk_smp2 clk_smp4} {
  foreach direction {launch capture} {
    set crossing($clock,$direction) {0 0.0 {}}
  }
}
dict for {instance entry} $registers {
  lassign $entry clock latency clock_pin cell
  if {$clock ni {clk_smp2 clk_smp4}} {
    continue
  }
  set data_pins {}
  set output_pins {}
  foreach pin [get_pins -of_objects $cell] {
    set name [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "output"} {
      lappend output_pins $pin
    } elseif {$name ni $skipped_pins && ![get_property $pin is_register_clock]} {
      lappend data_pins $pin
    }
  }
  set partners {}
  if {[llength $data_pins]} {
    foreach start [get_fanin -to $data_pins -startpoints_only -flat -trace_arcs enabled] {
      lappend partners capture [get_full_name [$start instance]]
    }
  }
  if {[llength $output_pins]} {
    foreach end [get_fanout -from $output_pins -endpoints_only -flat -trace_arcs enabled] {
      if {[get_property $end lib_pin_name] ni $skipped_pins} {
        lappend partners launch [get_full_name [$end instance]]
      }
    }
  }
  foreach {direction partner} $partners {
    if {![dict exists $registers $partner] || [lindex [dict get $registers $partner] 0] ne "clk_smp"} {
      continue
    }
    set skew [expr {abs([lindex [dict get $registers $partner] 1] - $latency)}]
    lassign $crossing($clock,$direction) count worst where
    incr count
    if {$skew > $worst} {
      set worst $skew
      set where [expr {$direction eq "capture" ? "$partner -> $instance" : "$instance -> $partner"}]
    }
    set crossing($clock,$direction) [list $count $worst $where]
  }
}

puts ""
puts "crossing skew between clk_smp and a divided clock, per register pair (ns)"
puts [format "%-19s %7s %8s %6s  %s" "launch > capture" pairs worst limit "worst pair"]
foreach clock {clk_smp2 clk_smp4} {
  foreach direction {capture launch} {
    lassign $crossing($clock,$direction) count worst where
    set label [expr {$direction eq "capture" ? "clk_smp > $clock" : "$clock > clk_smp"}]
    puts [format "%-19s %7d %8.3f %6.2f  %s" $label $count $worst $crossing_limit $where]
    if {$worst > $crossing_limit} {
      fail [format "crossing skew %s %.3f ns over %.2f at %s" $label $worst $crossing_limit $where]
    }
  }
}

# worst slack for each ordered clock pair
puts ""
puts "worst slack by clock pair (ns)"
puts [format "%-9s %-9s %9s %9s" launch capture setup hold]
foreach from $pair_clocks {
  foreach to $pair_clocks {
    if {$from ni $clock_names || $to ni $clock_names} {
      continue
    }
    set row {}
    foreach side {max min} {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        lappend row "-"
        continue
      }
      set slack [get_property [lindex $ends 0] slack]
      lappend row [format %.3f $slack]
      if {$slack < 0} {
        fail [format "%s slack %s > %s %.3f ns at %s" [expr {$side eq "max" ? "setup" : "hold"}] $from $to $slack [get_full_name [get_property [lindex $ends 0] endpoint]]]
      }
    }
    puts [format "%-9s %-9s %9s %9s" $from $to {*}$row]
  }
}

# clock slew against set_max_transition -clock_path, where the SDC sets it
set written [file tempfile sdc_copy .sdc]
close $written
write_sdc -no_timestamp $sdc_copy
set slew_limits {}
set file [open $sdc_copy]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_max_transition\s+-clock_path\s+(\S+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> limit names]} {
    foreach name $names {
      dict set slew_limits $name $limit
    }
  }
}
close $file
file delete $sdc_copy
puts ""
if {[dict size $slew_limits] == 0} {
  puts "clock slew: the SDC sets no set_max_transition -clock_path"
} else {
  foreach clock [dict keys $slew_limits] {
    set worst_slew($clock) {0.0 {} 0}
  }
  foreach pin [get_pins -hierarchical *] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set slew [get_property $pin slew_max]
    foreach clock [lmap clock $clocks {get_name $clock}] {
      if {![dict exists $slew_limits $clock]} {
        continue
      }
      lassign $worst_slew($clock) worst where count
      incr count
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
      set worst_slew($clock) [list $worst $where $count]
    }
  }
  puts "clock slew on every pin of each tree (ns)"
  puts [format "%-9s %7s %8s %6s  %s" clock pins worst limit "worst pin"]
  dict for {clock limit} $slew_limits {
    lassign $worst_slew($clock) worst where count
    puts [format "%-9s %7d %8.3f %6.3f  %s" $clock $count $worst $limit $where]
    if {$worst > $limit} {
      fail [format "clock slew %s %.3f ns over %.3f at %s" $clock $worst $limit $where]
    }
  }
}

puts ""
if {[llength $failures] == 0} {
  puts "CORNER $corner PASS"
} else {
  puts "CORNER $corner FAIL ([llength $failures] failures)"
}
