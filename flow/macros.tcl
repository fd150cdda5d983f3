# Capture memory k belongs to element k, even elements west of the channel and odd ones east.
# Pair row 1 holds memories 0 and 1 facing south toward lane band A and, back to back with them,
# memories 2 and 3 facing north toward lane band B. Pair row 2 holds 4 and 5 facing south toward
# band B and 6 and 7 facing north toward band C. The result memory sits at the top edge, east
# of the channel, pins south toward the north strip's logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron] / 5.0) * 5}]
}

set capture_macros {}
set result_macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $capture_master && [string match *u_capture*u_macro [$inst getName]]} {
    lappend capture_macros $inst
  } elseif {$master_name eq $result_master} {
    lappend result_macros $inst
  }
}
if {[llength $capture_macros] != 8 || [llength $result_macros] != 1} {
  error "expected 8 capture memories and 1 result memory, found [llength $capture_macros] and [llength $result_macros]"
}

# place one memory with its halo as a hard placement blockage
proc place_memory {inst x y orient pin_side} {
  global macro_halo pin_halo
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set height [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  $inst setOrient $orient
  $inst setLocation [micron_to_dbu $x] [micron_to_dbu $y]
  $inst setPlacementStatus FIRM

  set south [expr {$pin_side eq "south" ? $pin_halo : $macro_halo}]
  set north [expr {$pin_side eq "north" ? $pin_halo : $macro_halo}]
  set box [$inst getBBox]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  create_blockage -region [list \
    [expr {[$box xMin] / double($scale) - $macro_halo}] [expr {[$box yMin] / double($scale) - $south}] \
    [expr {[$box xMax] / double($scale) + $macro_halo}] [expr {[$box yMax] / double($scale) + $north}]]
}

foreach inst $capture_macros {
  regexp {\[(\d+)\\?\]} [$inst getName] -> element
  set pair [expr {$element / 2}]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set row_y0 [expr {$pair < 2 ? $pair_row1_y0 : $pair_row2_y0}]
  if {$element % 2 == 0} {
    set x [expr {$channel_x0 - $macro_halo - $width}]
  } else {
    set x [expr {$channel_x1 + $macro_halo}]
  }
  if {$pair % 2 == 0} {
    place_memory $inst $x [expr {$row_y0 + $pin_halo}] R0 south
  } else {
    place_memory $inst $x [expr {$row_y0 + $pin_halo + $capture_height + 2 * $macro_halo}] MX north
  }
}

set inst [lindex $result_macros 0]
set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
place_memory $inst [expr {$channel_x1 + $macro_halo}] [expr {$core_y1 - $macro_halo - $height}] R0 south

# Beam-sum stage 1 stands in the channel of pair row 1, one register a pt_in bit in every other
# row from the row's foot (flow/place.tcl), where no lane crosses the channel. In lane band A,
# lanes 0 and 1 cross the channel's south end; with the registers there (route-10), one of lane
# 0's rotator nets was routed over ten times its span round them (0.77 pF, setup -9.89 ns).
set stage1_columns [expr {int(($channel_x1 - $channel_x0 - 20.0) / 18.24)}]
set stage1_rows [expr {int(ceil([llength [get_ports pt_in*]] / double($stage1_columns)))}]
set stage1_y1 [expr {$pair_row1_y0 + 2 * $stage1_rows * $row_height}]

# The channel carries only the beam-sum bus where it passes the pair rows, so no cell is
# placed there, except beside stage 1's registers in pair row 1, for their buffers.
foreach row_y0 [list $stage1_y1 $pair_row2_y0] row_y1 [list [expr {$pair_row1_y0 + $pair_row_height}] \
    [expr {$pair_row2_y0 + $pair_row_height}]] {
  create_blockage -region [list $channel_x0 $row_y0 $channel_x1 $row_y1]
}

# no rows under the memories and their 10 um halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
