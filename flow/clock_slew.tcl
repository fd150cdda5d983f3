# Clock-path slew repair of the tree stage and the global-route stage's reading of it. Sourced
# after flow/clock.tcl, whose procedures it uses.

# Clock-path slew. The SDC limits every clock pin to 0.25 ns at the slow corner and 0.15 ns at
# the typical and fast corners. The tree is built on geometry, and a net whose route goes round
# the memory rows, or that carries taps and gates far from its node, breaks the typical limit
# although the slow one holds: route-22 signed off 0.449, 0.372 and 0.316 ns at clock_tap_3726/A
# (slow, typical, fast), and a global route of its tree-stage database gave 0.458, 0.379 and
# 0.323 ns there. So the tree is judged on a global route. The stage loads the slow and fast
# corners, and the typical slew of a load is taken from the slow reading: the driver's part
# scaled by 0.4 and the wire's by 0.9 (resistance unchanged, capacitance 1/1.12), which read
# within 0.05 ns of a typical-corner session on 100 nets of that database.
set clock_slew_targets {slow 0.22 typ 0.11}
proc typical_slew_estimate {load driver} {
  expr {sqrt(pow(0.4 * $driver, 2) + 0.81 * max(0.0, $load * $load - $driver * $driver))}
}

# Load slews of a net as {iterm slow_slew typical_estimate}, with the driver's slew.
proc clock_net_slews {net} {
  set driver [clock_driver_of $net]
  set driver_slew [get_property [sta_pin $driver] slew_max]
  set loads {}
  foreach iterm [clock_loads_of $net] {
    set pin [sta_pin $iterm]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    lappend loads [list $iterm $slew [typical_slew_estimate $slew $driver_slew]]
  }
  return [list $driver_slew $loads]
}

# Clock nets over a target on the parasitics loaded, with the extra nets given (a port's net that
# the flow's constraints do not time as a clock), as {net driver driver_slew loads worst_slow
# worst_typical} items.
proc clock_slew_over {extra_nets} {
  global clock_slew_targets
  set slow_target [dict get $clock_slew_targets slow]
  set typ_target [dict get $clock_slew_targets typ]
  set nets $extra_nets
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && $net ni $nets} {
      lappend nets $net
    }
  }
  set over {}
  foreach net $nets {
    set driver [clock_driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [clock_net_slews $net] driver_slew loads
    set worst_slow 0.0
    set worst_typ 0.0
    foreach load $loads {
      set worst_slow [expr {max($worst_slow, [lindex $load 1])}]
      set worst_typ [expr {max($worst_typ, [lindex $load 2])}]
    }
    if {$worst_slow > $slow_target || $worst_typ > $typ_target} {
      lappend over [list $net $driver $driver_slew $loads $worst_slow $worst_typ]
    }
  }
  return $over
}

proc write_clock_slew_over {file heading over} {
  global clock_slew_targets
  puts $file "$heading: [llength $over] nets over [dict get $clock_slew_targets slow] ns (slow) or [dict get $clock_slew_targets typ] ns (typical estimate)"
  foreach item $over {
    lassign $item net driver driver_slew loads worst_slow worst_typ
    puts $file [format "  %-40s %-22s driver %.3f  loads %2d  worst %.3f slow %.3f typical" \
      [$net getName] [[[$driver getInst] getMaster] getName] $driver_slew [llength $loads] $worst_slow $worst_typ]
  }
}

# Where the half-way point falls on a memory, the wire goes round the memory row, and a repeater
# legalized off the memory lands beside the driver or the loads: in the first trial of this repair
# clock_leaf_1179 (715, 665 um) fed a group at (719, 1009 um) across the upper pair row, and its
# repeater came to rest at the group. The repeater goes instead to the nearer side of the memory or
# of the placement blockage round it, 10 um out, where that is free of both, at the same height.
proc clock_repeater_site {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set blocked $boxes
  foreach box $boxes {
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set best {}
    foreach candidate [list [expr {[$box xMin] - 10 * $dbu}] [expr {[$box xMax] + 10 * $dbu}]] {
      set free 1
      foreach other $blocked {
        if {$candidate >= [$other xMin] && $candidate <= [$other xMax] && $y >= [$other yMin] && $y <= [$other yMax]} {
          set free 0
        }
      }
      if {$free && ($best eq {} || abs($candidate - $x) < abs($best - $x))} {
        set best $candidate
      }
    }
    if {$best ne {}} {
      return [list $best $y]
    }
  }
  return [list $x $y]
}

# An H-tree node (clock_tree_N, an sg13g2_buf_16) with two loads or more, fed by another
# sg13g2_buf_16, gets a twin instead of a repeater: an sg13g2_buf_16 at the node's own place,
# fed from the node's input net, takes
# the half of the loads (by location) that holds the slowest one. The twin adds no stage to the
# clock path, and each half of the loads now sees half the load, so the branch that was slow
# becomes faster, where a repeater half way made it later than its siblings (route-23: the
# repeater clock_slew_3833 put H-tree node clock_tree_2781 0.234 ns after its sibling, and the
# tree's insertion delay grew 0.24 to 0.31 ns). A twin is made only while the input net has
# fewer loads than the fanout limit (clock_leaf_size); its input adds 0.016 pF there, which a
# clock gate or a multiplexer driving a short trunk does not carry (a first trial that also
# twinned the trunks below the gates left 17 gate and root nets over after five rounds). It is
# named clock_tree_N, so that it counts as an H-tree node at the same depth.
proc clock_buffer_kind {inst} {
  if {[regexp {^clock_([a-z]+)_[0-9]+$} [$inst getName] -> kind]} {
    return $kind
  }
  return twin
}

proc twin_clock_driver {inst loads} {
  global clock_leaf_size
  set input [clock_input_of $inst]
  if {![string match clock_tree_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_16"
      || [llength $loads] < 2 || $input eq "NULL"} {
    return ""
  }
  set input_net [$input getNet]
  if {$input_net eq "NULL" || [llength [clock_loads_of $input_net]] >= $clock_leaf_size} {
    return ""
  }
  set parent [clock_driver_of $input_net]
  if {$parent eq "NULL" || [[[$parent getInst] getMaster] getName] ne "sg13g2_buf_16"} {
    return ""
  }
  set items {}
  set worst {}
  set worst_slew -1.0
  foreach load $loads {
    lassign $load iterm slow typ
    lappend items [concat [clock_pin_location $iterm] [list $iterm]]
    if {$slow > $worst_slew} {
      set worst_slew $slow
      set worst $iterm
    }
  }
  set half [expr {([llength $items] + 1) / 2}]
  foreach group [split_by_location $items $half 1e12] {
    set iterms [lmap item $group {lindex $item 2}]
    if {$worst in $iterms} {
      break
    }
  }
  lassign [$inst getLocation] x y
  set twin [make_clock_buffer [clock_buffer_kind $inst] sg13g2_buf_16 $x $y]
  set out [[clock_output_of $twin] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  [clock_input_of $twin] connect $input_net
  return $twin
}

# Each round routes the design globally, reads the slews on that route, and mends every net
# over: a driver that is a buffer weaker than sg13g2_buf_16 with a slow edge of its own becomes
# one, and is read again in the next round; an sg13g2_buf_16 driver gets a twin (above) where it
# can; otherwise loads near or over the target that lie further than 100 um from the driver are
# grouped by location (eight at most, 300 um) and each group goes behind an sg13g2_buf_16 half
# way from the driver (clock_slew_N), so that each wire is about half as long. Returns what is
# left over after the last round's route.
proc repair_clock_slew {extra_nets rounds report} {
  global clock_slew_targets
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set slow_target [dict get $clock_slew_targets slow]
  set typ_target [dict get $clock_slew_targets typ]
  set report_file [open $report w]
  for {set round 0} {$round <= $rounds} {incr round} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set over [clock_slew_over $extra_nets]
    write_clock_slew_over $report_file "round $round" $over
    if {$round == $rounds || ![llength $over]} {
      break
    }
    set upsized 0
    set twins 0
    set repeaters 0
    foreach item $over {
      lassign $item net driver driver_slew loads worst_slow worst_typ
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
          && 0.4 * $driver_slew > $typ_target / 2} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        incr upsized
        continue
      }
      if {[twin_clock_driver $inst $loads] ne ""} {
        incr twins
        continue
      }
      lassign [clock_pin_location $driver] driver_x driver_y
      set far {}
      foreach load $loads {
        lassign $load iterm slow typ
        lassign [clock_pin_location $iterm] x y
        if {($slow > 0.8 * $slow_target || $typ > 0.8 * $typ_target)
            && abs($x - $driver_x) + abs($y - $driver_y) > 100 * $dbu} {
          lappend far [list $x $y $iterm]
        }
      }
      foreach group [split_by_location $far 8 [expr {300 * $dbu}]] {
        lassign [centroid [lmap item $group {lindex $item 2}]] x y
        lassign [clock_repeater_site [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]] site_x site_y
        insert_clock_buffer slew sg13g2_buf_16 $site_x $site_y [lmap item $group {lindex $item 2}]
        incr repeaters
      }
    }
    puts $report_file "round $round: $upsized drivers made sg13g2_buf_16, $twins twin drivers, $repeaters repeaters"
    puts "clock slew round $round: [llength $over] nets over, $upsized drivers upsized, $twins twins, $repeaters repeaters"
    detailed_placement
  }
  close $report_file
  return $over
}
