# One corner and mode a session, run by scripts/clock_report.sh from the repository root, which
# sets CLOCK_REPORT_ODB, CLOCK_REPORT_CORNER, CLOCK_REPORT_MODE and, where given,
# CLOCK_REPORT_SPEF and CLOCK_REPORT_EXTRA.

set threads 4
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
  set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

set design masthead_pac
set odb $::env(CLOCK_REPORT_ODB)
set corner $::env(CLOCK_REPORT_CORNER)
set mode [expr {[info exists ::env(CLOCK_REPORT_MODE)] ? $::env(CLOCK_REPORT_MODE) : "func"}]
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
  global failures corner mode
  lappend failures $text
  puts "FAIL $corner $mode $text"
}

# views of the corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner_suffix(slow) {stdcell slow_1p08V_125C macro slow_1p08V_125C role slow}
set corner_suffix(typ) {stdcell typ_1p20V_25C macro typ_1p20V_25C role typical}
set corner_suffix(fast) {stdcell fast_1p32V_m40C macro fast_1p32V_m55C role fast}
if {![info exists corner_suffix($corner)]} {
  error "unknown corner $corner"
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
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

# The SDC takes its corner from SIGNOFF_ROLE, as it does under sign-off.
set ::SIGNOFF_ROLE [dict get $corner_suffix($corner) role]
set ::env(SIGNOFF_ROLE) $::SIGNOFF_ROLE
read_sdc constraints/$design.$mode.sdc
if {$extra ne ""} {
  source $extra
}
set_propagated_clock [all_clocks]
load_parasitics

# hclk has no common period with the divided clocks because it is asynchronous to them
suppress_message STA 1010
puts "corner $corner, mode $mode, database $odb"
puts "parasitics [expr {$spef ne {} ? $spef : {estimated from placement, no SPEF given}}]"
if {$extra ne ""} {
  puts "extra constraints $extra"
}

# clock-tree levels, by the names that the tree stage gives its cells
proc clock_level {instance} {
  set name [get_full_name $instance]
  set cell [get_property $instance ref_name]
  switch -glob -- $name {
    clock_feed_* { return "feed buffers" }
    clock_delay_* { return "root delay buffers" }
    clock_test_* { return "test-mode delay buffers" }
    clock_tree_* { return "H-tree nodes" }
    clock_tap_* { return "tap buffers" }
    clock_trunk_* { return "gate trunks" }
    clock_leaf_* { return "leaf buffers" }
    clock_lift_* { return "early-register lift buffers" }
    clock_skew_* { return "useful-skew buffers" }
    clock_slew_* { return "slew repeaters" }
    clock_eco_* { return "routed-tree repeaters" }
    u_clocks.u_*_mux.u_cell { return "test multiplexers" }
    u_clocks.u_div*_buf.* { return "divider flops and buffers" }
    u_clocks.u_lo_clk_buf.u_cell { return "lo_clk buffer" }
  }
  if {$cell eq "sg13g2_slgcp_1"} {
    return "clock gates"
  }
  if {$cell eq "sg13g2_inv_4" && [string match *.u_cell $name]} {
    return "clock inverters"
  }
  if {[string match sg13g2_antenna* $cell]} {
    return "antenna diodes"
  }
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    return "macro clock pins"
  }
  return "other cells"
}

set level_order {"pin and feed buffers" "feed buffers" "test multiplexers" "divider flops and buffers"
  "root delay buffers" "test-mode delay buffers" "H-tree feed" "H-tree nodes" "slew repeaters" "routed-tree repeaters" "tap buffers" "clock gates"
  "clock inverters" "gate trunks" "leaf buffers" "early-register lift buffers" "useful-skew buffers"
  "lo_clk buffer" "register clock pins" "macro clock pins" "antenna diodes" "other cells"}

proc pins_of {net direction} {
  lmap pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne $direction} {
      continue
    }
    set pin
  }
}

if {$mode eq "func"} {
  # divider flops
  # Each divider flop drives the root buffer of its divided clock and, where the tree stage has
  # isolated them, the divider's own logic and the scan chain through one sg13g2_buf_2. Anything
  # else on the net loads the divided clock's edge, so it fails.
  set divider_flops {}
  puts ""
  puts "divider flops, apart from the clk_smp sinks (ns)"
  puts [format "%-9s %-34s %8s %6s %7s  %s" clock flop arrival slew "Q slew" "loads on Q"]
  foreach ratio {2 4} {
    set root_input [get_pins -quiet u_clocks.u_div${ratio}_buf.u_cell/A]
    if {[llength $root_input] == 0} {
      fail "divider: root buffer u_clocks.u_div${ratio}_buf.u_cell not found"
      continue
    }
    set net [get_nets -of_objects $root_input]
    set drivers [pins_of $net output]
    set flop [expr {[llength $drivers] == 1 ? [[lindex $drivers 0] instance] : ""}]
    set clock_pin {}
    if {$flop ne ""} {
      foreach pin [get_pins -of_objects $flop] {
        if {[get_property $pin is_register_clock]} {
          set clock_pin $pin
        }
      }
    }
    if {$clock_pin eq ""} {
      fail "divider: [get_full_name $net] is not driven by one register"
      continue
    }
    lappend divider_flops [get_full_name $flop]
    set accepted [list u_clocks.u_div${ratio}_buf.u_cell/A]
    set isolation [get_cells -quiet u_clocks.u_div${ratio}_buf.data_buffer]
    if {[llength $isolation] && [get_property $isolation ref_name] eq "sg13g2_buf_2"} {
      lappend accepted u_clocks.u_div${ratio}_buf.data_buffer/A
    }
    set loads [lmap pin [pins_of $net input] {get_full_name $pin}]
    foreach load $loads {
      if {$load ni $accepted} {
        fail "divider: [get_full_name $flop] output drives $load ([get_property [[sta::find_pin $load] instance] ref_name])"
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      fail "divider: [get_full_name $flop] output drives port [get_full_name $port]"
    }
    puts [format "%-9s %-34s %8.3f %6.3f %7.3f  %s" clk_smp$ratio [get_full_name $flop] \
      [get_property $clock_pin arrival_max_rise] [get_property $clock_pin slew_max] \
      [get_property [lindex $drivers 0] slew_max] [join $loads ", "]]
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
    if {$instance in $divider_flops} {
      continue
    }
    set entry [list $clock $latency [get_full_name $pin] [$pin instance] $pin [expr {$fall >= $rise}]]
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

  # latency by level at the latest sinks
  # The path is walked up from the register's clock pin to the port. At each cell the arrival is
  # taken at its clock input, for the edge that becomes the register's rising edge, and a level
  # runs to the next cell's clock input, so that the levels add up to the insertion.
  proc clock_path {pin} {
    global divider_flops
    set path {}
    set inverted 0
    while {[llength [set drivers [pins_of [get_nets -of_objects $pin] output]]]} {
      set instance [[lindex $drivers 0] instance]
      if {[get_property $instance ref_name] eq "sg13g2_inv_4"} {
        set inverted [expr {!$inverted}]
      }
      set input {}
      foreach candidate [get_pins -of_objects $instance] {
        if {[get_property $candidate lib_pin_name] in {CLK A0 A}} {
          set input $candidate
          break
        }
      }
      if {$input eq ""} {
        error "no clock input on [get_full_name $instance]"
      }
      set level [clock_level $instance]
      if {[get_full_name $instance] in $divider_flops} {
        set level "divider flops and buffers"
      }
      set path [linsert $path 0 [list $level [get_property $input [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]] 1]]
      set pin $input
    }

    # feed buffers behind a multiplexer carry the root to its H-tree
    set rooted 0
    set walked [list [list "pin and feed buffers" 0.0 0]]
    foreach stage $path {
      lassign $stage level arrival cells
      if {$level eq "feed buffers"} {
        set level [expr {$rooted ? "H-tree feed" : "pin and feed buffers"}]
      } elseif {$level eq "test multiplexers"} {
        set rooted 1
      }
      lappend walked [list $level $arrival $cells]
    }
    return $walked
  }

  set latest_count 3
  foreach clock $clock_names {
    set rising [dict filter $registers script {instance entry} {expr {[lindex $entry 0] eq $clock && [lindex $entry 5]}}]
    if {[dict size $rising] == 0} {
      continue
    }
    puts ""
    puts "latency by level at the latest $clock sinks on the rising edge (ns, cells in parentheses)"
    set columns {}
    set rows $level_order
    set index 0
    foreach entry [lrange [lsort -real -decreasing -index 1 [dict values $rising]] 0 $latest_count-1] {
      lassign $entry clock latency name cell pin
      puts [format "%3d %8.3f  %s" [incr index] $latency $name]
      set stages [clock_path $pin]
      set delays {}
      foreach stage $stages next [concat [lrange $stages 1 end] [list [list "" $latency 0]]] {
        lassign $stage level arrival cells
        lassign [expr {[dict exists $delays $level] ? [dict get $delays $level] : {0.0 0}}] sum count
        dict set delays $level [list [expr {$sum + [lindex $next 1] - $arrival}] [expr {$count + $cells}]]
        if {$level ni $rows} {
          lappend rows $level
        }
      }
      lappend columns $delays
    }
    puts -nonewline [format "%-26s" level]
    for {set column 1} {$column <= [llength $columns]} {incr column} {
      puts -nonewline [format " %12d" $column]
    }
    puts ""
    foreach level $rows {
      set cells [lmap delays $columns {
        expr {[dict exists $delays $level] ? [format "%.3f (%d)" {*}[dict get $delays $level]] : "-"}
      }]
      if {[lsort -unique $cells] ne "-"} {
        puts [format "%-26s%s" $level [join [lmap text $cells {format " %12s" $text}] ""]]
      }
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
}

# clock slew at every pin of each tree, against the SDC's set_max_transition -clock_path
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
foreach clock [all_clocks] {
  if {![dict exists $slew_limits [get_name $clock]]} {
    fail "clock slew: the SDC sets no set_max_transition -clock_path on [get_name $clock]"
  }
}

# Pins on the clock network, and in the functional mode the divider outputs, which carry the
# divided clocks to their root buffers although the timer counts them as data.
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks]} {
    set level [clock_level [$pin instance]]
    if {[get_property $pin is_register_clock] && $level ne "macro clock pins"} {
      set level "register clock pins"
    }
    lappend tree_pins [list $pin $clocks $level]
  }
}
if {$mode eq "func"} {
  foreach ratio {2 4} {
    set root_input [get_pins -quiet u_clocks.u_div${ratio}_buf.u_cell/A]
    if {[llength $root_input]} {
      foreach pin [get_pins -of_objects [get_nets -of_objects $root_input]] {
        lappend tree_pins [list $pin clk_smp$ratio "divider flops and buffers"]
      }
    }
  }
}

set over {}
set slew_worst {}
foreach item $tree_pins {
  lassign $item pin clocks level
  set slew [get_property $pin slew_max]
  set limit 1e9
  foreach clock $clocks {
    if {[dict exists $slew_limits $clock]} {
      set limit [expr {min($limit, [dict get $slew_limits $clock])}]
    }
  }
  if {$slew > $limit} {
    lappend over [list $slew [get_full_name $pin] $clocks $level]
  }
  foreach key [concat [lmap clock $clocks {list clock $clock}] [list [list level $level]]] {
    lassign [expr {[dict exists $slew_worst $key] ? [dict get $slew_worst $key] : {0 0.0 {} 0}}] count worst where excess
    incr count
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr excess
    }
    dict set slew_worst $key [list $count $worst $where $excess]
  }
}

puts ""
puts "clock slew on every pin of each tree (ns)"
puts [format "%-26s %7s %8s %6s %6s  %s" clock pins worst limit over "worst pin"]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  if {![dict exists $slew_worst [list clock $clock]]} {
    continue
  }
  lassign [dict get $slew_worst [list clock $clock]] count worst where excess
  set limit -
  if {[dict exists $slew_limits $clock]} {
    set limit [format %.3f [dict get $slew_limits $clock]]
  }
  puts [format "%-26s %7d %8.3f %6s %6d  %s" $clock $count $worst $limit $excess $where]
}
puts [format "%-26s %7s %8s %6s %6s  %s" level pins worst "" over "worst pin"]
foreach level $level_order {
  if {[dict exists $slew_worst [list level $level]]} {
    lassign [dict get $slew_worst [list level $level]] count worst where excess
    puts [format "%-26s %7d %8.3f %6s %6d  %s" $level $count $worst "" $excess $where]
  }
}
if {[llength $over]} {
  set shown 20
  puts "pins over the limit, worst first ([expr {min($shown, [llength $over])}] of [llength $over])"
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 $shown-1] {
    lassign $item slew name clocks level
    puts [format "%8.3f  %s (%s, %s)" $slew $name [join $clocks " "] $level]
  }
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    if {[dict exists $slew_worst [list clock $clock]]} {
      lassign [dict get $slew_worst [list clock $clock]] count worst where excess
      if {$excess} {
        fail [format "clock slew %s: %d of %d pins over %.3f ns, worst %.3f at %s" $clock $excess $count [dict get $slew_limits $clock] $worst $where]
      }
    }
  }
}

puts ""
if {[llength $failures] == 0} {
  puts "CORNER $corner $mode PASS"
} else {
  puts "CORNER $corner $mode FAIL ([llength $failures] failures)"
}
