# Clock-tree repeaters placed on the routed database, in the size stage (flow/size.tcl), on the
# extraction. Sourced after flow/clock.tcl and flow/clock_slew.tcl, whose procedures it uses.
#
# The tree stage mends clock-path slew on a global route (flow/clock_slew.tcl), and the global
# route reads the long tree wires short: in route-23 the router took clock_tree_3590_net (778 um)
# through 34 vias, mostly Metal4-Metal5 jogs at 20 ohm a cut, and its extraction gave 1,026 ohm
# where the global-route estimate gave about 350; clock_tree_3594/A signed off 0.175 ns at the
# typical corner. The tree stage's repeaters also stand in front of some H-tree nodes and not in
# front of their peers: clk_smp's node clock_tree_2781 arrived 0.234 ns after its sibling
# clock_tree_2780 behind clock_slew_3833, and route-23 signed off setup -0.032 ns from a
# register below the first into a clock gate below the second.
#
# So the size stage's first session (before) plans repeaters on the extraction, its next session
# (before_clock) adds those that the typical and fast corners call for, and the hold sessions and
# the resize session place the same cells (clock_eco_STAGE_N, sg13g2_buf_16):
# - slew: an H-tree node whose input reads over clock_eco_slew_limit at the slow corner gets one
#   repeater half way from its driver, and so, in before_clock, does any buffer of the tree whose
#   input reads over clock_eco_typical_limit at the typical or the fast corner. The slow limit
#   stands for the SDC's 0.15 ns at the typical corner on an H-tree node's long wire: on route-23's
#   sign-off extraction the typical slew of the node inputs over 0.2 ns at the slow corner was 0.72
#   to 0.83 of the slow one. It is not applied to the lower levels, whose edge depends more on the
#   driver: there leaf buffers at 0.18 to 0.19 ns slow were under 0.15 ns typical, and a repeater
#   that the first trial of this stage put in front of one of them (clock_leaf_2968) delayed its
#   registers alone and broke hold into them by -0.007 ns. The typical limit is 2 ps under the
#   SDC's: the flow's extraction read clock_tree_3594/A at 0.1754 ns at the typical corner, where
#   sign-off read 0.175 ns, and only the nets that the stage splits are routed again;
# - balance: the H-tree nodes (clock_tree_*) of one root at one depth are brought within
#   clock_eco_balance_gap of the latest of them, an early node getting one or two repeaters in
#   front of it, each taken as clock_eco_repeater_delay (route-23's repeaters in front of H-tree
#   nodes added 0.16 to 0.20 ns at the slow corner, wire included), where the latest register
#   below the node, so delayed, stays no later than the root's latest register, so that no
#   domain's insertion grows. The plan is made from the extraction's arrivals, with the delay of
#   the repeaters planned above each node added.
set clock_eco_slew_limit 0.18
set clock_eco_typical_limit 0.148
set clock_eco_balance_gap 0.12
set clock_eco_repeater_delay 0.17
set clock_eco_repeater_cell sg13g2_buf_16
set clock_eco_roots {u_clocks.u_smp_mux.u_cell u_clocks.u_smp2_mux.u_cell u_clocks.u_smp4_mux.u_cell
  u_clocks.u_hclk_mux.u_cell}

# A repeater is of no use in front of a pin within 100 um of its driver.
proc clock_eco_near_driver {input} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [clock_pin_location $input] x y
  lassign [clock_pin_location [clock_driver_of [$input getNet]]] driver_x driver_y
  expr {abs($x - $driver_x) + abs($y - $driver_y) <= 100 * $dbu}
}

# The latest register (or memory) clock latency below each net of the clock network, by net name,
# and the tree cells met, as {inst depth} with depth the number of H-tree nodes above. Latencies
# are the slow corner's, counted as flow/clock.tcl's clock_latency counts them (a register on an
# inverted clock from the falling edge).
proc clock_eco_walk {net depth} {
  upvar #0 clock_eco_latest latest clock_eco_nodes nodes
  set worst -1.0
  foreach iterm [clock_loads_of $net] {
    set inst [$iterm getInst]
    set pin [sta_pin $iterm]
    if {$pin eq ""} {
      continue
    }
    if {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]} {
      if {[llength [get_property $pin clocks]]} {
        set worst [expr {max($worst, [clock_latency $pin])}]
      }
      continue
    }
    # through the tree's buffers, its clock gates (by their clock pin) and its inverters only
    set master [[$inst getMaster] getName]
    if {!([is_clock_buffer $inst] || ($master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK")
          || [string match sg13g2_inv_* $master] || [string match sg13g2_mux2_* $master])} {
      continue
    }
    set out [clock_output_of $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set below $depth
    if {[string match clock_tree_* [$inst getName]]} {
      lappend nodes [list $inst $depth]
      incr below
    } elseif {[is_clock_buffer $inst]} {
      lappend nodes [list $inst -1]
    }
    set worst [expr {max($worst, [clock_eco_walk [$out getNet] $below])}]
  }
  dict set latest [$net getName] $worst
  return $worst
}

# Plan lines "inst count reason": count repeaters in front of the clock input of inst.
proc clock_eco_plan {file_name} {
  global clock_eco_slew_limit clock_eco_balance_gap clock_eco_repeater_delay clock_eco_roots
  upvar #0 clock_eco_latest latest clock_eco_nodes nodes
  set block [ord::get_db_block]
  set plan {}
  set reasons {}
  set report {}
  foreach root_name $clock_eco_roots {
    set latest {}
    set nodes {}
    set root_net [[clock_output_of [$block findInst $root_name]] getNet]
    set root_latest [clock_eco_walk $root_net 0]
    # slew: H-tree nodes over the limit, further than 100 um from their driver
    foreach item $nodes {
      set inst [lindex $item 0]
      if {[lindex $item 1] < 0} {
        continue
      }
      set input [clock_input_of $inst]
      set slew [get_property [sta_pin $input] slew_max]
      if {$slew <= $clock_eco_slew_limit} {
        continue
      }
      if {[clock_eco_near_driver $input]} {
        lappend report "slew [$inst getName]: [format %.3f $slew] ns, within 100 um of its driver, left"
        continue
      }
      dict set plan [$inst getName] 1
      dict set reasons [$inst getName] "slew [format %.3f $slew]"
    }
    # balance: H-tree nodes by depth, each with the delay planned above it
    set by_depth {}
    set above {}
    foreach item $nodes {
      lassign $item inst depth
      if {$depth < 0} {
        continue
      }
      dict lappend by_depth $depth $inst
    }
    foreach depth [lsort -integer [dict keys $by_depth]] {
      set group [dict get $by_depth $depth]
      set arrivals {}
      foreach inst $group {
        set name [$inst getName]
        # the delay planned above this node: that of its nearest H-tree ancestor, with its own
        set added 0.0
        set driver [clock_driver_of [[clock_input_of $inst] getNet]]
        while {$driver ne "NULL"} {
          set parent [$driver getInst]
          if {[dict exists $above [$parent getName]]} {
            set added [dict get $above [$parent getName]]
            break
          }
          if {![is_clock_buffer $parent]} {
            break
          }
          set driver [clock_driver_of [[clock_input_of $parent] getNet]]
        }
        set own [expr {[dict exists $plan $name] ? [dict get $plan $name] : 0}]
        set arrival [clock_latency [sta_pin [clock_input_of $inst]]]
        dict set arrivals $name [list [expr {$arrival + $added + $own * $clock_eco_repeater_delay}] $added $own $inst]
      }
      set last -1.0
      dict for {name value} $arrivals {
        set last [expr {max($last, [lindex $value 0])}]
      }
      dict for {name value} $arrivals {
        lassign $value arrival added own inst
        set gap [expr {$last - $arrival}]
        if {$gap >= $clock_eco_balance_gap && [llength $group] > 1} {
          set count [expr {min(2, max(1, round($gap / $clock_eco_repeater_delay)))}]
          set below [dict get $latest [[[clock_output_of $inst] getNet] getName]]
          set room [expr {$root_latest - ($below + $added + $own * $clock_eco_repeater_delay)}]
          set count [expr {min($count, int(floor($room / $clock_eco_repeater_delay + 1e-9)))}]
          if {$count > 0} {
            incr own $count
            dict set plan $name $own
            set reason "balance depth $depth: [format %.3f $gap] ns before the latest node, $count"
            if {[dict exists $reasons $name]} {
              set reason "[dict get $reasons $name]; $reason"
            }
            dict set reasons $name $reason
          } else {
            lappend report "balance $name depth $depth: [format %.3f $gap] ns before the latest node, no room under\
              the root's latest register ([format %.3f $root_latest] ns, below it [format %.3f $below] ns), left"
          }
        }
        dict set above $name [expr {$added + $own * $clock_eco_repeater_delay}]
      }
    }
    lappend report "root $root_name: latest register [format %.3f $root_latest] ns, [llength $nodes] tree cells"
  }
  set file [open $file_name w]
  dict for {name count} $plan {
    puts $file "$name $count [list [dict get $reasons $name]]"
  }
  close $file
  return [list [dict size $plan] $report]
}

# Adds to the plan the buffers of the tree whose clock input reads over the typical limit at the
# corners loaded (the typical and fast ones), further than 100 um from their driver, one repeater
# each. Returns the notes.
proc clock_eco_plan_corners {file_name} {
  global clock_eco_typical_limit clock_eco_roots
  upvar #0 clock_eco_latest latest clock_eco_nodes nodes
  set block [ord::get_db_block]
  set planned {}
  foreach item [read_clock_eco_plan $file_name] {
    dict set planned [lindex $item 0] $item
  }
  set notes {}
  foreach root_name $clock_eco_roots {
    set latest {}
    set nodes {}
    clock_eco_walk [[clock_output_of [$block findInst $root_name]] getNet] 0
    foreach item $nodes {
      set inst [lindex $item 0]
      set input [clock_input_of $inst]
      set slew [get_property [sta_pin $input] slew_max]
      if {$slew <= $clock_eco_typical_limit || [dict exists $planned [$inst getName]]} {
        continue
      }
      if {[clock_eco_near_driver $input]} {
        lappend notes "typical or fast slew [$inst getName]: [format %.3f $slew] ns, within 100 um of its driver, left"
        continue
      }
      dict set planned [$inst getName] [list [$inst getName] 1 "typical or fast slew [format %.3f $slew]"]
      lappend notes "typical or fast slew [$inst getName]: [format %.3f $slew] ns, one repeater"
    }
  }
  set file [open $file_name w]
  dict for {name item} $planned {
    puts $file $item
  }
  close $file
  return $notes
}

proc read_clock_eco_plan {file_name} {
  set file [open $file_name]
  set items {}
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 3 || ![string is integer -strict [lindex $line 1]]} {
      error "[file tail $file_name]: unparsed line '$line'"
    }
    lappend items $line
  }
  close $file
  return $items
}

# Places the plan's repeaters, count of them evenly between the driver and the input of each
# planned cell (at the side of a memory or blockage where a point falls on one); returns the
# nets that they split, whose wires the route replaces. The repeaters' own nets are listed in
# clock_eco_new_nets with their length from driver to load (um).
proc clock_eco_apply {file_name stage} {
  global clock_eco_new_nets
  set clock_eco_new_nets {}
  global clock_eco_repeater_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split {}
  set index 0
  foreach item [read_clock_eco_plan $file_name] {
    lassign $item name count reason
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock plan: no cell $name"
    }
    set input [clock_input_of $inst]
    lassign [clock_pin_location $input] x y
    lassign [clock_pin_location [clock_driver_of [$input getNet]]] driver_x driver_y
    set load "$name/[[$input getMTerm] getName]"
    # from the planned cell back towards the driver, each repeater taking the one after it
    for {set i $count} {$i >= 1} {incr i -1} {
      set at_x [expr {$driver_x + ($x - $driver_x) * $i / ($count + 1.0)}]
      set at_y [expr {$driver_y + ($y - $driver_y) * $i / ($count + 1.0)}]
      lassign [clock_repeater_site $at_x $at_y] at_x at_y
      set net [[sta::sta_to_db_pin [get_pins $load]] getNet]
      lappend split $net
      set repeater clock_eco_${stage}_$index
      incr index
      insert_buffer -buffer_cell $clock_eco_repeater_cell -load_pins [list $load] \
        -location [list [expr {double($at_x) / $dbu}] [expr {double($at_y) / $dbu}]] \
        -buffer_name $repeater -net_name ${repeater}_net
      # insert_buffer may number the names it is given, so the cell is found at the load pin
      set new_net [[sta::sta_to_db_pin [get_pins $load]] getNet]
      $new_net setSigType CLOCK
      lappend clock_eco_new_nets [list $new_net [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / ($count + 1.0) / $dbu}]]
      set cell [[clock_driver_of $new_net] getInst]
      $cell setSourceType TIMING
      set load "[$cell getName]/[[[clock_input_of $cell] getMTerm] getName]"
    }
  }
  return [lsort -unique $split]
}
