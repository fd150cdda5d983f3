set clock_feed_spacing 1300
set clock_leaf_size 8

proc clock_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc clock_output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_buffer {inst} {
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}
}

# Buffers and nets made here are named clock_<kind>_<index>.
set clock_cell_index 0
proc make_clock_buffer {kind master x y} {
  global clock_cell_index
  set block [ord::get_db_block]
  set name clock_${kind}_$clock_cell_index
  incr clock_cell_index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setSourceType TIMING
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [clock_output_of $inst] connect $net
  return $inst
}

# A buffer at (x, y) takes over the given loads of their net.
proc insert_clock_buffer {kind master x y loads} {
  set net [[lindex $loads 0] getNet]
  set inst [make_clock_buffer $kind $master $x $y]
  set out [[clock_output_of $inst] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [clock_input_of $inst] connect $net
  return $inst
}

# clock generator

# The test multiplexers of the sample clocks, the divider flops and the divided clocks'
# buffers, in the order in which they are placed.
proc clock_generator_cells {} {
  set block [ord::get_db_block]
  set cells [list [$block findInst u_clocks.u_smp_mux.u_cell]]
  foreach ratio {2 4} {
    set buffer [$block findInst u_clocks.u_div${ratio}_buf.u_cell]
    set divider [[clock_driver_of [[$buffer findITerm A] getNet]] getInst]
    lappend cells $divider $buffer [$block findInst u_clocks.u_smp${ratio}_mux.u_cell]
  }
  return $cells
}

# The generator sits in one row near the core centre, so that the sample clocks and both
# divided clocks start where their trees' roots are, and share the feed from the port.
proc place_clock_generator {status} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set cells [clock_generator_cells]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  # the nearest row at the centre that no placement blockage covers (the channel is closed
  # beside the memories)
  set blocked {}
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $center_x && [$area xMax] >= $center_x} {
      lappend blocked [list [$area yMin] [$area yMax]]
    }
  }
  set row_found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free 1
    foreach span $blocked {
      if {[$box yMax] > [lindex $span 0] && [$box yMin] < [lindex $span 1]} {
        set free 0
      }
    }
    if {$free && [$box xMin] <= $center_x && [$box xMax] >= $center_x
        && ($row_found eq {} || abs([$box yMin] - $center_y) < abs([[$row_found getBBox] yMin] - $center_y))} {
      set row_found $row
    }
  }
  set box [$row_found getBBox]
  set site [$row_found getSpacing]
  set x [expr {[$box xMin] + ($center_x - $width / 2 - [$box xMin]) / $site * $site}]
  foreach inst $cells {
    $inst setOrient [$row_found getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus $status
    incr x [[$inst getMaster] getWidth]
  }
  puts "clock generator: [llength $cells] cells at ([format %.1f [expr {$center_x / 1000.0}]], [format %.1f [expr {[$box yMin] / 1000.0}]]) um"
}

# Repeaters on a clock wire from (x, y) to the given loads: the first at the start, then one
# every spacing along the path.
proc repeat_clock_wire {start_x start_y loads master horizontal_first} {
  global clock_feed_spacing
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [clock_pin_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set end_x [expr {$sum_x / [llength $loads]}]
  set end_y [expr {$sum_y / [llength $loads]}]
  set along_x [expr {abs($end_x - $start_x)}]
  set along_y [expr {abs($end_y - $start_y)}]
  set count [expr {max(1, int(ceil(($along_x + $along_y) / double($clock_feed_spacing * $dbu))))}]
  # from the far end back to the start, each buffer taking the loads of the one after it
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set walked [expr {($along_x + $along_y) * $index / double($count)}]
    if {$horizontal_first} {
      set step_x [expr {min($walked, $along_x)}]
      set step_y [expr {$walked - $step_x}]
    } else {
      set step_y [expr {min($walked, $along_y)}]
      set step_x [expr {$walked - $step_y}]
    }
    set x [expr {$start_x + ($end_x >= $start_x ? $step_x : -$step_x)}]
    set y [expr {$start_y + ($end_y >= $start_y ? $step_y : -$step_y)}]
    set buffer [insert_clock_buffer feed $master $x $y $loads]
    set loads [list [clock_input_of $buffer]]
  }
  return [list $count [expr {($along_x + $along_y) / double($dbu)}]]
}

# The feed from a clock port starts beside its pin and runs first along the pin's edge, then
# across to the loads: from a side pin it goes along the core's edge, beside the memory rows,
# and then along the generator's row, where no memory stands in the way.
proc buffer_clock_feed {port_name master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm $port_name]
  lassign [$port getFirstPinLocation] found port_x port_y
  set core [$block getCoreArea]
  set start_x [expr {min(max($port_x, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
  set start_y [expr {min(max($port_y, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu)}]
  set horizontal_first [expr {!($port_x <= [$core xMin] || $port_x >= [$core xMax])}]
  lassign [repeat_clock_wire $start_x $start_y [clock_loads_of [$port getNet]] $master $horizontal_first] count length
  puts "clock feed from $port_name: $count $master over [format %.0f $length] um"
}

# The memory rows: the y ranges (dbu) that the hard placement blockages round the memories
# cover, overlapping ranges merged, from the foot up.
proc clock_bands {} {
  set ranges {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      continue
    }
    set box [$blockage getBBox]
    lappend ranges [list [$box yMin] [$box yMax]]
  }
  set bands {}
  foreach range [lsort -integer -index 0 $ranges] {
    if {[llength $bands] && [lindex $range 0] <= [lindex $bands end 1]} {
      lset bands end 1 [expr {max([lindex $bands end 1], [lindex $range 1])}]
    } else {
      lappend bands $range
    }
  }
  return $bands
}

# Splits {x y item} triples into groups of at most size items whose box has at most the
# given half perimeter, halving along the longer side so that the groups stay compact.
# Items on both sides of a memory row are first split at that row (the row that divides
# them most evenly; an item inside a row counts to the side of its nearer edge), so that no
# group's buffer stands at a centroid on the memories with wires that go round the row's end.
proc split_by_location {items size span} {
  set count [llength $items]
  if {$count == 0} {
    return {}
  }
  if {$count > 1} {
    set best {}
    foreach band [clock_bands] {
      set middle [expr {([lindex $band 0] + [lindex $band 1]) / 2}]
      set low {}
      set high {}
      foreach item $items {
        if {[lindex $item 1] < $middle} {
          lappend low $item
        } else {
          lappend high $item
        }
      }
      if {[llength $low] && [llength $high]} {
        set balance [expr {abs([llength $low] - [llength $high])}]
        if {$best eq {} || $balance < [lindex $best 0]} {
          set best [list $balance $low $high]
        }
      }
    }
    if {$best ne {}} {
      return [concat [split_by_location [lindex $best 1] $size $span] \
        [split_by_location [lindex $best 2] $size $span]]
    }
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $size && $span_x + $span_y <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $items]
  if {$count > $size} {
    set groups [expr {($count + $size - 1) / $size}]
    set low_count [expr {($count * ($groups / 2) + $groups - 1) / $groups}]
  } else {
    set low_count [expr {$count / 2}]
  }
  return [concat [split_by_location [lrange $sorted 0 [expr {$low_count - 1}]] $size $span] \
    [split_by_location [lrange $sorted $low_count end] $size $span]]
}

# Buffer levels from register pins up to a driving net: groups of at most eight, within the
# level's span (um), a buffer at each group's centroid, until the driver sees at most eight
# loads, every upper item has joined and there are at least the given number of levels.
# Upper items (clock gates, clock inverters, macros) carry their height, the number of cells
# from their input down to their registers, and join the level of buffers of the same height,
# so that their registers see as many stages as the ungated ones. Returns the number of
# levels, which is the height of every load left on the net.
set clock_level_spans {150 600 100000}
set clock_level_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc build_clock_levels {net items upper minimum} {
  global clock_leaf_size clock_level_spans clock_level_masters
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set level 0
  while {1} {
    set waiting {}
    foreach item $upper {
      if {[lindex $item 3] <= $level} {
        lappend items [lrange $item 0 2]
      } else {
        lappend waiting $item
      }
    }
    set upper $waiting
    if {[llength $items] <= $clock_leaf_size && ![llength $upper] && $level >= $minimum} {
      break
    }
    set step [expr {min($level, [llength $clock_level_spans] - 1)}]
    set span [expr {[lindex $clock_level_spans $step] * $dbu}]
    set master [lindex $clock_level_masters $step]
    set next {}
    foreach group [split_by_location $items $clock_leaf_size $span] {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set buffer [insert_clock_buffer leaf $master $x $y [lmap item $group {lindex $item 2}]]
      lappend next [list $x $y [clock_input_of $buffer]]
    }
    set items $next
    incr level
  }
  foreach item [concat $items $upper] {
    [lindex $item 2] disconnect
    [lindex $item 2] connect $net
  }
  return $level
}

proc is_register_pin {iterm} {
  expr {[[[$iterm getInst] getMaster] isBlock] || [get_property [sta_pin $iterm] is_register_clock]}
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [clock_pin_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# The tree of a clock gate or clock inverter. The cell moves to the centroid of its loads,
# where the tree starts. A gate whose tree has more than two branches, or spans more than
# 100 um, drives one strong buffer beside it, because sg13g2_slgcp_1 is a weak driver. The
# cell's height (cells from its input down to its registers) is kept for the tree above it.
proc build_clock_cell_tree {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [[clock_output_of $inst] getNet]
  set loads [clock_loads_of $net]
  lassign [centroid $loads] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  set items {}
  set upper {}
  foreach iterm $loads {
    lassign [clock_pin_location $iterm] pin_x pin_y
    if {[is_register_pin $iterm]} {
      lappend items [list $pin_x $pin_y $iterm]
    } else {
      lappend upper [list $pin_x $pin_y $iterm [clock_height [$iterm getInst]]]
    }
  }
  set levels [build_clock_levels $net $items $upper 0]
  set top [clock_loads_of $net]
  set xs {}
  set ys {}
  foreach iterm $top {
    lassign [clock_pin_location $iterm] pin_x pin_y
    lappend xs $pin_x
    lappend ys $pin_y
  }
  set span [expr {[tcl::mathfunc::max $x {*}$xs] - [tcl::mathfunc::min $x {*}$xs] + [tcl::mathfunc::max $y {*}$ys] - [tcl::mathfunc::min $y {*}$ys]}]
  if {[llength $top] > 2 || $span > 100 * $dbu} {
    insert_clock_buffer trunk [expr {[llength $top] > 4 || $span > 300 * $dbu ? "sg13g2_buf_16" : "sg13g2_buf_8"}] $x $y $top
    incr levels
  }
  set ::clock_heights([$inst getName]) [expr {$levels + 1}]
  return $levels
}

# A clock cell and its trunk buffer start at the centroid of the cell's loads. Where that
# centroid falls on a memory row, legalization can part them: in route-5 it put
# u_config.g_element[1].u_solution_gate 204 um below its trunk buffer, and the weak gate then
# drove 0.23 pF through 1.16 ns at the slow corner. A trunk further than the given distance
# from its cell moves beside it, so that the cell drives a short wire and the trunk the long
# one; legalization follows.
proc join_clock_cells_to_trunks {max_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match *.u_cell [$inst getName]]
        || [[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_inv_4}} {
      continue
    }
    set out [clock_output_of $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set loads [clock_loads_of [$out getNet]]
    if {[llength $loads] != 1} {
      continue
    }
    set trunk [[lindex $loads 0] getInst]
    if {![string match clock_trunk_* [$trunk getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [$trunk getLocation] trunk_x trunk_y
    set distance [expr {abs($trunk_x - $x) + abs($trunk_y - $y)}]
    if {$distance <= $max_distance * $dbu} {
      continue
    }
    $trunk setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    lappend moved [format "%s %.0f" [$inst getName] [expr {$distance / double($dbu)}]]
  }
  puts "clock trunks moved beside their cells: [llength $moved] $moved"
}

proc clock_height {inst} {
  if {[info exists ::clock_heights([$inst getName])]} {
    return $::clock_heights([$inst getName])
  }
  return 1
}

# Geometric H-tree from a root net over a box (the core): the box is halved along its longer
# side while the branches are long, then quartered, until its longer side is at most the
# given length, with a buffer at the centre of every box. Every root gets the same boxes and
# buffers, so that trees of one family track each other. Below the node of each bottom box,
# every register sees exactly the given number of cells, gated or not. A clock gate or clock
# inverter whose own tree is taller than that is fed from the H-tree node as many levels
# above its box as it is taller, so its registers still see the same number of cells from
# the top node. Loads in the skip list stay on the root net.
set clock_halving_branch 250
proc build_clock_htree {root_net box side levels skip} {
  global clock_feed_spacing clock_halving_branch clock_leaf_size
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach iterm [clock_loads_of $root_net] {
    if {[$iterm getInst] ni $skip} {
      lappend loads $iterm
    }
  }
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set top [make_clock_buffer tree sg13g2_buf_16 $x $y]
  [clock_input_of $top] connect $root_net
  lassign [clock_pin_location [clock_driver_of $root_net]] driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) > 200 * $dbu} {
    repeat_clock_wire $driver_x $driver_y [list [clock_input_of $top]] sg13g2_buf_16 0
  }
  set pending [list [list $box [list $top]]]
  set bottom {}
  while {[llength $pending]} {
    set pending [lassign $pending node]
    lassign $node box chain
    lassign $box x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {max($width, $height) <= $side * $dbu} {
      lappend bottom $node
      continue
    }
    if {max($width, $height) / 4 >= $clock_halving_branch * $dbu} {
      if {$width >= $height} {
        set cuts_x [list $x0 [expr {$x0 + $width / 2}] $x1]
        set cuts_y [list $y0 $y1]
      } else {
        set cuts_x [list $x0 $x1]
        set cuts_y [list $y0 [expr {$y0 + $height / 2}] $y1]
      }
    } else {
      set cuts_x [list $x0 [expr {$x0 + $width / 2}] $x1]
      set cuts_y [list $y0 [expr {$y0 + $height / 2}] $y1]
    }
    set out [[clock_output_of [lindex $chain end]] getNet]
    for {set i 0} {$i < [llength $cuts_x] - 1} {incr i} {
      for {set j 0} {$j < [llength $cuts_y] - 1} {incr j} {
        set part [list [lindex $cuts_x $i] [lindex $cuts_y $j] [lindex $cuts_x [expr {$i + 1}]] [lindex $cuts_y [expr {$j + 1}]]]
        lassign $part px0 py0 px1 py1
        set child [make_clock_buffer tree sg13g2_buf_16 [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}]]
        [clock_input_of $child] connect $out
        lappend pending [list $part [concat $chain [list $child]]]
      }
    }
  }

  # loads by bottom box
  set members [dict create]
  foreach iterm $loads {
    lassign [clock_pin_location $iterm] x y
    set index 0
    foreach node $bottom {
      lassign [lindex $node 0] bx0 by0 bx1 by1
      if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
        break
      }
      incr index
    }
    dict lappend members $index $iterm
  }
  set index 0
  set raised [dict create]
  set deeper 0
  set splits 0
  foreach node $bottom {
    set chain [lindex $node 1]
    set net [[clock_output_of [lindex $chain end]] getNet]
    set items {}
    set upper {}
    if {[dict exists $members $index]} {
      foreach iterm [dict get $members $index] {
        lassign [clock_pin_location $iterm] x y
        if {[is_register_pin $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
          lappend items [list $x $y $iterm]
          continue
        }
        set height [clock_height [$iterm getInst]]
        if {$height <= $levels} {
          lappend upper [list $x $y $iterm $height]
          continue
        }
        dict lappend raised [lrange $chain 0 [expr {max(0, [llength $chain] - 1 - ($height - $levels))}]] [list $x $y $iterm]
      }
    }
    # A box that needs one more level is split: the parent node feeds further box nodes,
    # one for each eight cells of the box's top level, so that no register sees that level.
    set reached [build_clock_levels $net $items $upper $levels]
    if {$reached == $levels + 1 && [llength $chain] > 1} {
      set below {}
      foreach iterm [clock_loads_of $net] {
        set inst [$iterm getInst]
        set out [[clock_output_of $inst] getNet]
        foreach load [clock_loads_of $out] {
          lappend below [concat [clock_pin_location $load] $load]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
      }
      set parent [[clock_output_of [lindex $chain end-1]] getNet]
      set target $net
      foreach part [split_by_location $below $clock_leaf_size 1e12] {
        if {$target eq ""} {
          lassign [centroid [lmap item $part {lindex $item 2}]] x y
          set split [make_clock_buffer tree sg13g2_buf_16 $x $y]
          [clock_input_of $split] connect $parent
          set target [[clock_output_of $split] getNet]
          incr splits
        }
        foreach item $part {
          [lindex $item 2] connect $target
        }
        set target ""
      }
    } elseif {$reached > $levels} {
      incr deeper
    }
    prune_clock_net $net
    incr index
  }

  # Cells fed from above their box go to their node while it has room, and the rest behind
  # a tap buffer on the node above it, which stands for the level that the tap adds.
  set fed 0
  set taps 0
  dict for {chain group} $raised {
    set node [lindex $chain end]
    set net [[clock_output_of $node] getNet]
    set room [expr {$clock_leaf_size - [llength [clock_loads_of $net]]}]
    set fed [expr {$fed + [llength $group]}]
    if {[llength $group] > $room && [llength $chain] > 1} {
      set above [[clock_output_of [lindex $chain end-1]] getNet]
      foreach part [split_by_location [lrange $group $room end] $clock_leaf_size 1e12] {
        lassign [centroid [lmap item $part {lindex $item 2}]] x y
        set tap [make_clock_buffer tap sg13g2_buf_16 $x $y]
        [clock_input_of $tap] connect $above
        foreach item $part {
          [lindex $item 2] disconnect
          [lindex $item 2] connect [[clock_output_of $tap] getNet]
        }
        incr taps
      }
      set group [lrange $group 0 [expr {$room - 1}]]
    }
    foreach item $group {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $net
    }
  }
  puts "clock tree [$root_net getName]: [llength $loads] loads, depth [expr {[llength [lindex $bottom 0 1]] - 1}], [llength $bottom] boxes, $levels levels below each, $fed cells fed from above their box ($taps taps), $splits box nodes added, $deeper boxes deeper"
}

# Latency of the active edge at a clock pin, the way the project's clock report counts it:
# a pin on an inverted clock counts from the falling edge of its source.
proc clock_latency {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$fall < $rise} {
    set clock [lindex [get_property $pin clocks] 0]
    return [expr {$rise - [get_property $clock period] / 2.0}]
  }
  return $rise
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register clock pins below a net, through buffers only, and the clock cells (gates and
# inverters) met on the way.
proc clock_sinks_below {net} {
  set sinks {}
  set cells {}
  foreach iterm [clock_loads_of $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [get_property [sta_pin $iterm] is_register_clock]} {
      lappend sinks $iterm
    } elseif {[is_clock_buffer $inst]} {
      set out [clock_output_of $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lassign [clock_sinks_below [$out getNet]] more_sinks more_cells
        lappend sinks {*}$more_sinks
        lappend cells {*}$more_cells
      }
    } elseif {[clock_output_of $inst] ne "NULL" && [[clock_output_of $inst] getNet] ne "NULL"} {
      lappend cells $iterm
    }
  }
  return [list $sinks $cells]
}

proc mean_latency {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [clock_latency [sta_pin $iterm]]}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Removes a buffer whose net drives nothing, and so on up the tree.
proc prune_clock_net {net} {
  while {[llength [clock_loads_of $net]] == 0} {
    set driver [clock_driver_of $net]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set above [[clock_input_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# The divider flops drive the divided clocks' buffers and also the divider's own logic and the
# scan chain. Those loads move behind a buffer beside the flop, so that the clock edge sees
# only the clock buffer.
proc isolate_divider_outputs {} {
  set block [ord::get_db_block]
  foreach ratio {2 4} {
    set buffer [$block findInst u_clocks.u_div${ratio}_buf.u_cell]
    set net [[$buffer findITerm A] getNet]
    set loads {}
    foreach iterm [clock_loads_of $net] {
      if {[$iterm getInst] ne $buffer} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      continue
    }
    set flop [[clock_driver_of $net] getInst]
    lassign [$flop getLocation] x y
    set name u_clocks.u_div${ratio}_buf.data_buffer
    set isolation [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    $isolation setLocation $x $y
    $isolation setPlacementStatus PLACED
    set data_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $data_net
    }
    [$isolation findITerm A] connect $net
    [$isolation findITerm X] connect $data_net
  }
}

# A chain of buffers beside the root net's driver, in front of the loads that are not in the
# skip list, delays one tree against the others.
proc delay_clock_root {root_net count master skip} {
  set loads {}
  foreach iterm [clock_loads_of $root_net] {
    if {[$iterm getInst] ni $skip} {
      lappend loads $iterm
    }
  }
  lassign [clock_pin_location [clock_driver_of $root_net]] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_clock_buffer delay $master $x $y $loads]
    set loads [list [clock_input_of $buffer]]
  }
  return $buffer
}

# Registers whose clock arrives more than `early` ns ahead of the mean of the registers below
# the same root (through buffers only) get a buffer in front of their clock pin, one a round,
# up to `rounds`; the cells in the skip list (the clock generator) are left alone. The H-tree
# gives every register the same number of cells, but a register alone in its bottom box is
# padded with buffers that each drive one pin, and these are fast: in route-14
# u_ahb.read_select[4] sat at the end of three such buffers, 0.58 ns ahead of hclk's mean at the
# slow corner (0.5 allowed for a port register), where the placement estimate read 0.32.
proc lift_early_sinks {root_net master early rounds skip} {
  set sinks {}
  foreach iterm [lindex [clock_sinks_below $root_net] 0] {
    if {![[[$iterm getInst] getMaster] isBlock] && [$iterm getInst] ni $skip} {
      lappend sinks $iterm
    }
  }
  set mean [mean_latency $sinks]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set lifted {}
    foreach iterm $sinks {
      if {[clock_latency [sta_pin $iterm]] < $mean - $early} {
        lassign [clock_pin_location $iterm] x y
        insert_clock_buffer lift $master $x $y [list $iterm]
        lappend lifted [[$iterm getInst] getName]
      }
    }
    if {$lifted eq {}} {
      break
    }
    incr added [llength $lifted]
    puts "clock lift on [$root_net getName], round $round: [llength $lifted] registers [lrange $lifted 0 9]"
    estimate_parasitics -placement
  }
  set earliest [tcl::mathfunc::min {*}[lmap iterm $sinks {clock_latency [sta_pin $iterm]}]]
  puts [format "clock lift on %s: %d buffers, %d registers, mean %.3f ns, earliest %.3f ns" \
    [$root_net getName] $added [llength $sinks] $mean $earliest]
  return $added
}

# Test-mode balance. With test_mode high, scan_clk reaches all four roots through the test
# multiplexers at about the same time, so the divided clocks lose the divider's delay that the
# functional tree balances against, and hclk, asynchronous in functional use, stands wherever
# its own tree put it. Buffers in front of a multiplexer's test input delay that root, one at
# a time, until the mean latency of its registers is within half a stage of the latest root's.
# Called in the shift mode, where scan_clk is the only clock.
proc balance_test_clocks {names master limit} {
  set block [ord::get_db_block]
  set means {}
  foreach name $names {
    set mux [$block findInst u_clocks.$name.u_cell]
    dict set means $name [mean_latency [lindex [clock_sinks_below [[clock_output_of $mux] getNet]] 0]]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  puts "test-mode means before: [dict map {name mean} $means {format %.3f $mean}], target [format %.3f $target] ns"
  set stage 0.1
  set added 0
  for {set round 0} {$round < $limit} {incr round} {
    set changed 0
    foreach name $names {
      if {[dict get $means $name] < $target - $stage / 2} {
        set mux [$block findInst u_clocks.$name.u_cell]
        set test_input [$mux findITerm A1]
        lassign [clock_pin_location $test_input] x y
        insert_clock_buffer test $master $x $y [list $test_input]
        incr added
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
    foreach name $names {
      set mux [$block findInst u_clocks.$name.u_cell]
      set before [dict get $means $name]
      dict set means $name [mean_latency [lindex [clock_sinks_below [[clock_output_of $mux] getNet]] 0]]
      if {[dict get $means $name] > $before} {
        set stage [expr {min($stage, [dict get $means $name] - $before)}]
      }
    }
  }
  puts "test-mode means after $added buffers: [dict map {name mean} $means {format %.3f $mean}] ns"
}

# The divider flops drive only their clock buffers and the buffer in front of the divider's
# own logic. Hold repair leaves those two nets alone, so that any delay it needs lands behind
# the buffer: route-8's hold stage put a delay cell on each, in front of both.
proc protect_divider_outputs {} {
  foreach ratio {2 4} {
    set_dont_touch [get_nets -of_objects [get_pins u_clocks.u_div${ratio}_buf.u_cell/A]]
  }
}
