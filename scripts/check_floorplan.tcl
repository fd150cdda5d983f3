# Holds a placed database (or a DEF) and the flow's settings to the floorplan and scan targets.
# Input from CHECK_INPUT. Prints a PASS or FAIL line for each item and exits 1 on any failure.
source flow/setup.tcl

set input $::env(CHECK_INPUT)
if {[file extension $input] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $input
  set timed 0
} else {
  load_stage $input
  set timed 1
}

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# limits
set max_region_utilization 0.70
set pin_halo 40.0
set macro_halo 10.0
set chain_count 8

# routing and grid layers in the flow's settings
verdict settings/signal_layers [expr {$route_max_layer eq "Metal5" && $route_min_layer in {Metal1 Metal2} && $signal_layers eq "Metal1-Metal5"}] \
  "signals $signal_layers, routed $route_min_layer to $route_max_layer"
verdict settings/grid_layer [expr {$grid_top_layer eq "TopMetal1"}] "grid top $grid_top_layer"

# layers in the database
set top2 0
set grid_top1 0
set high_signal 0
# layers of a routed wire's paths (dbWireDecoder opcodes 0 to 2: path, junction, short; 12: end)
proc wire_layers {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    if {$op <= 2} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        incr top2
      }
      if {$layer eq "TopMetal1"} {
        incr grid_top1
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    foreach layer_name [wire_layers $wire] {
      if {$layer_name in {TopMetal1 TopMetal2}} {
        incr high_signal
      }
    }
  }
}
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in {TopMetal2} || ([[$box getTechLayer] getName] eq "TopMetal1" && [$bterm getSigType] ni {POWER GROUND})} {
        incr high_pins
      }
    }
  }
}
set top2_fill 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] eq "TopMetal2"} {
    incr top2_fill
  }
}
verdict layers/top_metal2 [expr {$top2 == 0 && $top2_fill == 0}] "$top2 supply shapes and $top2_fill fill shapes on TopMetal2"
verdict layers/grid [expr {$grid_top1 > 0}] "$grid_top1 supply shapes on TopMetal1"
verdict layers/signal_pins [expr {$high_pins == 0}] "$high_pins signal pin or TopMetal2 shapes above Metal5"
verdict layers/signal_wires [expr {$high_signal == 0}] "$high_signal routed signal wire paths above Metal5"

# memories
set captures {}
set results {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $capture_master && [string match *u_capture*u_macro [$inst getName]]} {
    lappend captures $inst
  } elseif {$master eq $result_master} {
    lappend results $inst
  }
}
verdict macros/count [expr {[llength $captures] == 8 && [llength $results] == 1}] \
  "[llength $captures] capture and [llength $results] result memories"

# side of a memory's signal pins, from the centre of their shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set dx [expr {($sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0) / ([$box xMax] - [$box xMin])}]
  set dy [expr {($sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0) / ([$box yMax] - [$box yMin])}]
  if {abs($dy) > abs($dx)} {
    return [expr {$dy > 0 ? "north" : "south"}]
  }
  return [expr {$dx > 0 ? "east" : "west"}]
}

set keepouts {}
foreach inst [concat $captures $results] {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict macros/legal/$name [expr {$inside && $on_grid && $fixed}] \
    "inside core $inside, on the 5 nm grid $on_grid, fixed $fixed"

  # Pin edge toward the logic it serves. In each pair row the memories of the lower element
  # pair face south and those of the upper pair north; the result memory faces the north
  # strip's logic below it.
  set side [pin_side $inst]
  set wanted south
  if {$inst in $captures} {
    regexp {\[(\d+)\\?\]} $name -> element
    set wanted [expr {($element / 2) % 2 == 0 ? "south" : "north"}]
  }
  verdict macros/orientation/$name [expr {$side eq $wanted}] "pins $side ([$inst getOrient]), wanted $wanted"

  # keep-out: 40 um at the pin edge, 10 um on the others
  set halo(north) [expr {$side eq "north" ? $pin_halo : $macro_halo}]
  set halo(south) [expr {$side eq "south" ? $pin_halo : $macro_halo}]
  set keepout [list \
    [expr {max([$core xMin], [$box xMin] - round($macro_halo * $dbu))}] \
    [expr {max([$core yMin], [$box yMin] - round($halo(south) * $dbu))}] \
    [expr {min([$core xMax], [$box xMax] + round($macro_halo * $dbu))}] \
    [expr {min([$core yMax], [$box yMax] + round($halo(north) * $dbu))}]]
  lappend keepouts $keepout
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [lindex $keepout 0] && [$area yMin] <= [lindex $keepout 1] && [$area xMax] >= [lindex $keepout 2] && [$area yMax] >= [lindex $keepout 3]} {
      set covered 1
    }
  }
  verdict macros/halo/$name $covered "placement blockage over the memory and its halo (pin edge $side)"
}

# no overlap between memories, and the channel clear of them
set overlaps 0
foreach first $keepouts {
  foreach second $keepouts {
    if {$first ne $second && [lindex $first 0] < [lindex $second 2] && [lindex $second 0] < [lindex $first 2] && [lindex $first 1] < [lindex $second 3] && [lindex $second 1] < [lindex $first 3]} {
      incr overlaps
    }
  }
}
verdict macros/overlap [expr {$overlaps == 0}] "[expr {$overlaps / 2}] pairs of memories overlap with their halos"
set west_edge 0
set east_edge [$core xMax]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $captures {
  set box [$inst getBBox]
  if {[$box xMax] <= $centre} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set channel [um [expr {$east_edge - $west_edge}]]
verdict macros/channel [expr {$channel >= 200.0 && $channel <= 260.0}] [format "%.1f um between the west and east memory rows" $channel]
foreach inst $results {
  set box [$inst getBBox]
  verdict macros/result_clear [expr {[$box xMin] >= $east_edge || [$box xMax] <= $west_edge}] "result memory clear of the channel"
}

# cells out of the keep-outs
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[$box xMin] < [lindex $keepout 2] && [$box xMax] > [lindex $keepout 0] && [$box yMin] < [lindex $keepout 3] && [$box yMax] > [lindex $keepout 1]} {
      incr intruders
    }
  }
}
verdict macros/keepout_cells [expr {$intruders == 0}] "$intruders cells inside a memory keep-out"

# Regions: bounded at the middle of each pair row, where two memories stand back to back, and
# at the north strip, which starts as far above the last pair row as the first pair row stands
# above the core's south edge. Utilization is the cells' area over the region's area outside
# the keep-outs.
set capture_boxes {}
foreach inst $captures {
  set box [$inst getBBox]
  lappend capture_boxes [list [$box yMin] [$box yMax]]
}
set capture_boxes [lsort -integer -index 0 -unique $capture_boxes]
set bounds [list [$core yMin]]
set pair_rows 0
foreach {south north} $capture_boxes {
  if {$north eq ""} {
    break
  }
  lappend bounds [expr {([lindex $south 1] + [lindex $north 0]) / 2}]
  incr pair_rows
}
set outer_band [expr {[lindex $capture_boxes 0 0] - round($pin_halo * $dbu) - [$core yMin]}]
set north_start [expr {[lindex $capture_boxes end 1] + round($pin_halo * $dbu) + $outer_band}]
lappend bounds $north_start [$core yMax]

# Lane bands: the gaps between the pair rows' keep-outs, below the first, between them and up
# to the north strip.
set lane_bands {}
set low [$core yMin]
foreach {south north} $capture_boxes {
  if {$north eq ""} {
    break
  }
  lappend lane_bands [list $low [expr {[lindex $south 0] - round($pin_halo * $dbu)}]]
  set low [expr {[lindex $north 1] + round($pin_halo * $dbu)}]
}
lappend lane_bands [list $low $north_start]

# The channel carries only the beam-sum bus where it passes a pair row: a placement blockage
# covers it there and no cell stands in it. The first pair row's channel is open at its foot,
# from the row's south edge to at most two rows above the highest of beam-sum stage 1's
# registers, which must all stand in that foot.
set blocked_boxes {}
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  lappend blocked_boxes [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
}
set stage1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [string match *u_beam_sum*stage1* [$inst getName]]} {
    lappend stage1 $inst
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set open_channel 0
set channel_cells 0
set stage1_outside [llength $stage1]
set foot_detail "no open foot"
set pair 0
foreach {south north} $capture_boxes {
  if {$north eq ""} {
    break
  }
  incr pair
  lassign [list $west_edge [expr {[lindex $south 0] - round($pin_halo * $dbu)}] $east_edge [expr {[lindex $north 1] + round($pin_halo * $dbu)}]] \
    x0 y0 x1 y1
  # foot of the blockage that reaches the channel's top
  set open_top ""
  foreach blocked $blocked_boxes {
    lassign $blocked bx0 by0 bx1 by1
    if {$bx0 <= $x0 + round($macro_halo * $dbu) && $bx1 >= $x1 - round($macro_halo * $dbu) && $by1 >= $y1 && $by0 < $y1} {
      if {$open_top eq "" || $by0 < $open_top} {
        set open_top $by0
      }
    }
  }
  if {$open_top eq ""} {
    incr open_channel
    continue
  }
  set open_top [expr {max($open_top, $y0)}]
  if {$open_top > $y0} {
    set top_register $y0
    set inside 0
    foreach inst $stage1 {
      set box [$inst getBBox]
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $open_top} {
        incr inside
        set top_register [expr {max($top_register, [$box yMax])}]
      }
    }
    if {$pair != 1 || $inside == 0 || $open_top > $top_register + 2 * $row_height} {
      incr open_channel
    }
    set stage1_outside [expr {[llength $stage1] - $inside}]
    set foot_detail [format "pair row %d open from %.2f to %.2f um, highest stage-1 register ending at %.2f um" \
      $pair [um $y0] [um $open_top] [um $top_register]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $open_top} {
      incr channel_cells
    }
  }
}
verdict macros/channel_rows [expr {$open_channel == 0 && $channel_cells == 0}] \
  "$open_channel pair rows with the channel open to placement beyond stage 1's foot, $channel_cells cells in the blocked channel beside the memories"
verdict macros/stage1_foot [expr {[llength $stage1] > 0 && $stage1_outside == 0}] \
  "[llength $stage1] beam-sum stage-1 registers, $stage1_outside outside the open foot of the first pair row's channel ($foot_detail)"
set worst 0.0
for {set index 0} {$index < [llength $bounds] - 1} {incr index} {
  set y0 [lindex $bounds $index]
  set y1 [lindex $bounds [expr {$index + 1}]]
  set free [expr {double([$core xMax] - [$core xMin]) * ($y1 - $y0)}]
  foreach blocked $blocked_boxes {
    set overlap [expr {min($y1, [lindex $blocked 3]) - max($y0, [lindex $blocked 1])}]
    if {$overlap > 0} {
      set free [expr {$free - double([lindex $blocked 2] - [lindex $blocked 0]) * $overlap}]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle >= $y0 && $middle < $y1} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set name [expr {$index <= $pair_rows ? "band$index" : "north"}]
  if {$free <= 0} {
    verdict utilization/$name 0 "no free area"
    continue
  }
  set utilization [expr {$used / $free}]
  set worst [expr {max($worst, $utilization)}]
  verdict utilization/$name [expr {$utilization <= $max_region_utilization}] [format "%.1f%% of %.0f um2" [expr {100 * $utilization}] [expr {$free / $dbu / $dbu}]]
}
set cell_area 0.0
set macro_area 0.0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr placed [$inst isPlaced]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set core_utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization/core [expr {$placed > 0 && $core_utilization <= $max_region_utilization}] \
  [format "%.1f%% (cells and macros over %.0f x %.0f um), %d cells placed" [expr {100 * $core_utilization}] [um [$core dx]] [um [$core dy]] $placed]

# pin sides, from the port table
set sides {
  west {clk_smp rst_smp_n rx_in_* tx_out_* lo_phase* lo_clk}
  east {tx_in_* rx_out_*}
  south {pt_in*}
  north {pt_out* frame_* hclk ahb_* scan_* test_mode}
}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set pin [$bterm getBBox]
  set found ""
  if {[$pin xMin] <= [$die xMin]} {
    set found west
  } elseif {[$pin xMax] >= [$die xMax]} {
    set found east
  } elseif {[$pin yMin] <= [$die yMin]} {
    set found south
  } elseif {[$pin yMax] >= [$die yMax]} {
    set found north
  }
  if {$wanted eq "" || $found ne $wanted} {
    lappend wrong "$name ($found, wanted $wanted)"
  }

  # element pins level with the lane band that the element's memory faces
  if {[regexp {^(rx_in|tx_out|tx_in|rx_out)_(i|q)\[(\d+)\]$} $name -> bus part bit] || [regexp {^(rx_in|tx_out|tx_in|rx_out)_valid\[(\d+)\]$} $name -> bus element] || [regexp {^lo_phase\[(\d+)\]$} $name -> phase]} {
    if {[info exists bit]} {
      set element [expr {$bit / 10}]
    } elseif {[info exists phase]} {
      set element [expr {$phase / 3}]
    }
    set low ""
    foreach inst $captures {
      if {[regexp "\\\[$element\\\\?\\\]" [$inst getName]]} {
        set box [$inst getBBox]
        set edge [expr {[pin_side $inst] eq "south" ? [$box yMin] - round($pin_halo * $dbu) : [$box yMax] + round($pin_halo * $dbu)}]
        foreach band $lane_bands {
          if {$edge >= [lindex $band 0] && $edge <= [lindex $band 1]} {
            lassign $band low high
          }
        }
      }
    }
    set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$low eq "" || $middle < $low || $middle > $high} {
      lappend wrong "$name (not level with the lane band of element $element)"
    }
    unset -nocomplain bit phase element
  }
}
verdict pins/sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their side or band [lrange $wrong 0 5]"

# Scan chains: scan_in[k] through scan flops and lockup latches to the gate on scan_out[k],
# across the buffers that repair puts on those nets and the delay cells of hold repair.
proc is_buffer {master} {
  regexp {^sg13g2_(buf_|dlygate)} [$master getName]
}

proc buffered_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# every net reached from a net through buffers, itself included
proc buffered_nets {net} {
  set found [list $net]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer [$inst getMaster]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend found $output
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set in_chain {}
set bad_chains {}
set scan_total 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_total
  }
}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm scan_in\[$index\]]
  set out_port [$block findBTerm scan_out\[$index\]]
  if {$port eq "NULL" || $out_port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend bad_chains "$index (no ports)"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set ended 0
  while {1} {
    set next ""
    foreach iterm [buffered_loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [[$inst getMaster] getName] eq "sg13g2_dllrq_1")} {
        set next $inst
      } elseif {$pin eq "B" && [string match sg13g2_and2_* [[$inst getMaster] getName]]} {
        # repair may put buffers between the gate and the port
        if {[$out_port getNet] in [buffered_nets [[$inst findITerm X] getNet]]} {
          set ended 1
        }
      }
    }
    if {$ended || $next eq "" || [dict exists $in_chain $next]} {
      break
    }
    dict set in_chain $next $index
    if {[$next findITerm SCD] ne "NULL"} {
      incr length
      set last $next
    }
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ended || $length == 0} {
    lappend bad_chains "$index (broken after $length flops)"
  } elseif {[string match *stage1_reg [$last getName]]} {
    lappend bad_chains "$index (ends on synchronizer stage [$last getName])"
  }
  set chain_length($index) $length
}
set stitched 0
dict for {inst index} $in_chain {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr stitched
  }
}
verdict scan/chains [expr {[llength $bad_chains] == 0}] "[expr {$chain_count - [llength $bad_chains]}] of $chain_count chains run scan_in to scan_out [lrange $bad_chains 0 3]"
verdict scan/coverage [expr {$scan_total > 0 && $stitched == $scan_total}] "$stitched of $scan_total scan flops are on a chain"

# one clock domain along a chain, or a lockup latch at each change
if {$timed} {
  set domain_of {}
  foreach clock {clk_smp clk_smp2 clk_smp4 hclk} {
    foreach cell [all_registers -cells -edge_triggered -clock [get_clocks $clock]] {
      dict set domain_of [sta::sta_to_db_inst $cell] $clock
    }
  }
  set unlatched 0
  dict for {inst index} $in_chain {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set driver ""
    set net [[$inst findITerm SCD] getNet]
    while {$net ne "NULL" && $driver eq ""} {
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source ne "" && [is_buffer [$source getMaster]]} {
        set net [[$source findITerm A] getNet]
      } else {
        set driver $source
        set net NULL
      }
    }
    if {$driver ne "" && [$driver findITerm SCD] ne "NULL" && [dict exists $domain_of $driver] && [dict exists $domain_of $inst] && [dict get $domain_of $driver] ne [dict get $domain_of $inst]} {
      incr unlatched
    }
  }
  verdict scan/domains [expr {$unlatched == 0}] "$unlatched clock changes along the chains without a lockup latch"
} else {
  verdict scan/domains 0 "a DEF carries no clocks, so clock changes along the chains can't be judged"
}

puts "floorplan check: $failures failed"
if {$failures} {
  exit 1
}
