source flow/setup.tcl
load_stage $build_dir/floorplan.odb
source flow/repair.tcl
source $build_dir/floorplan_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Beam-sum stage 1 is placed by hand in the channel of pair row 1, above lane band A, where no
# lane crosses the channel, and stage 2 at the channel's north end, in bus order above and
# under their pins, so that the bus crosses the block once between them.
# Registers stand in every other row: packed into every row (route-2), the 192 stage-1 registers
# left no room beside them for their hold buffers (one on each pt_in), fan-out buffers and clock
# leaves, which the legalizer put between them, and global routing overflowed there.
# Registers are found by name and, since synthesis may name one after the port that it
# drives, as the register next to each bus port's buffer.
set stage1 {}
set stage2 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    if {[string match *u_beam_sum*stage1* [$inst getName]]} {
      dict set stage1 $inst 1e9
    } elseif {[string match *u_beam_sum*stage2* [$inst getName]]} {
      dict set stage2 $inst 1e9
    }
  }
}
foreach port [$block getBTerms] {
  set net [port_inner_net [$port getName]]
  lassign [$port getFirstPinLocation] found port_x
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    if {[string match pt_in* [$port getName]]} {
      dict set stage1 $inst $port_x
    } elseif {[string match pt_out* [$port getName]] && [$iterm isOutputSignal]} {
      dict set stage2 $inst $port_x
    }
  }
}

proc place_stage {registers side} {
  global plan
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round(18.24 * $dbu)}]
  set row_height [expr {round(3.78 * $dbu)}]
  set x0 [expr {round(($plan(channel_x0) + 10) * $dbu)}]
  set columns [expr {int(($plan(channel_x1) - $plan(channel_x0) - 20) * $dbu / $pitch)}]
  set rows [expr {int(ceil([dict size $registers] / double($columns)))}]
  set row_pitch [expr {2 * $row_height}]
  if {$side eq "south"} {
    set y0 [expr {round($plan(pair_row1_y0) * $dbu)}]
  } else {
    set y0 [expr {round($plan(core_y1) * $dbu) - (2 * $rows - 1) * $row_height}]
  }
  set index 0
  foreach {inst port_x} [lsort -stride 2 -index 1 -real $registers] {
    set x [expr {$x0 + ($index / $rows) * $pitch}]
    set y [expr {$y0 + ($index % $rows) * $row_pitch}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y} {
        $inst setOrient [$row getOrient]
        set x [expr {[$box xMin] + ($x - [$box xMin]) / [$row getSpacing] * [$row getSpacing]}]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr index
  }
  puts "beam-sum registers at the $side end: $index in $rows rows, every other row, from y = [expr {$y0 / double($dbu)}]"
}
place_stage $stage1 south
place_stage $stage2 north

# A partial placement blockage over the three lane bands, from the core's foot to the north
# strip, which the global placer reads as 4% of their sites taken, moves logic into the north
# strip, the only region with room: route-15 ended bands 0 to 2 at 68.8%, 69.3% and 70.8% of their
# free area and the north strip at 64.2%, against the plan's 70%. At placement it took the bands
# from 63.5%, 64.3%, 65.9% and 61.2% to 61.4%, 63.5%, 64.5% and 63.1%, for 0.06 ns of WNS; over
# band 2 alone it moved the logic south, into bands 0 and 1 (place-27). It is removed after global
# placement, before legalization and repair.
set lane_bands [odb::dbBlockage_create $block [expr {round($plan(core_x0) * $dbu)}] \
  [expr {round($plan(core_y0) * $dbu)}] [expr {round($plan(core_x1) * $dbu)}] \
  [expr {round($plan(north_y0) * $dbu)}]]
$lane_bands setMaxDensity 96
global_placement -density 0.60
odb::dbBlockage_destroy $lane_bands

set bus_registers [concat [dict keys $stage1] [dict keys $stage2]]
foreach inst $bus_registers {
  $inst setPlacementStatus PLACED
}

set scan_step stitch
source flow/scan.tcl
source flow/clock.tcl
source flow/trees.tcl

# electrical repair, then legal rows
# The slew margin halves the Liberty limit of 2.5 ns. Within the full limit repair_design left
# gates of 1.4 to 2.2 ns on long nets in the AHB read tree, which repair_timing could not mend
# (place-18: ahb_hrdata -2.54 ns, +0.26 ns at this margin in place-19).
estimate_parasitics -placement
repair_design -slew_margin 50

# Timing repair clones no gate: a cloned clock gate was left with its clock pin open.
# CI stops at the checks of a legal placement, so it leaves timing repair and the trial route out
set ci_only [expr {[info exists ::env(FLOW_CI)] && $::env(FLOW_CI) eq "1"}]
if {!$ci_only} {
  repair_setup
}

# The bus registers stay where they were put while the rest is legalized. Left free, the
# legalizer moved stage1[0] one row below the channel's foot in route-14 and in CI, and the
# floorplan check failed. A resized register still fits its column (sdfrbpq_2 is 17.28 um wide
# on the 18.24 um pitch).
foreach inst $bus_registers {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $bus_registers {
  $inst setPlacementStatus PLACED
}
optimize_mirroring
check_placement -verbose
global_connect
audit_supplies

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 -corner fast > $report_dir/place_hold.txt
set summary [open $report_dir/place_timing.txt w]
foreach clock {clk_smp clk_smp2 clk_smp4 hclk lo_clk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
  if {[llength $paths]} {
    puts $summary [format "%s wns %.3f" $clock [get_property [lindex $paths 0] slack]]
  }
}
puts $summary "tns [format %.3f [total_negative_slack -max]]"
close $summary
report_design_area

write_db $build_dir/place.odb
write_def $build_dir/place.def

# picture of the placement, drawn by KLayout from the DEF
set script [open $build_dir/place_image.py w]
puts $script [string map [list @PLATFORM@ $platform_dir @DEF@ $build_dir/place.def @PNG@ $build_dir/place.png] {
import pya
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = ["@PLATFORM@/lef/sg13g2_tech.lef", "@PLATFORM@/lef/sg13g2_stdcell.lef",
    "@PLATFORM@/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef", "@PLATFORM@/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"]
view = pya.LayoutView()
view.load_layout("@DEF@", options, True)
view.max_hier()
view.load_layer_props("@PLATFORM@/sg13g2.lyp")
view.zoom_fit()
view.save_image("@PNG@", 1500, 1000)
}]
close $script
exec klayout -zz -r $build_dir/place_image.py

# congestion from a trial global route, which is not kept
if {$ci_only} {
  exit
}
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose
