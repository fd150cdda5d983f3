# Setup repair before routing, sourced by the placement and clock-tree stages.

# repair_timing strings chains of rebuffer cells in series on a side net and then cannot
# repair the path (place-9: 35 sg13g2_buf_2 in a row, each driving only the next and all within
# about 30 um, 3.5 ns in front of applied_reg and as much in front of a rotator register). A
# rebuffer cell is taken out when it is the only load of another rebuffer cell within 50 um:
# that is a series chain, not a repeater on a long wire and not a fan-out tree. Taking out
# every rebuffer cell that another one drives (commit 44b4dc1) also took fan-out trees apart,
# which cost 1.2 ns after the clock tree.
set rebuffer_chain_reach 50.0

proc rebuffer_chain_cells {} {
  global rebuffer_chain_reach
  set block [ord::get_db_block]
  set reach [expr {$rebuffer_chain_reach * [$block getDbUnitsPerMicron]}]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} {
      continue
    }
    foreach iterm $iterms {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match rebuffer* [$driver getName]]} {
        lassign [$inst getLocation] x y
        lassign [$driver getLocation] dx dy
        if {abs($x - $dx) + abs($y - $dy) <= $reach} {
          lappend chained [$inst getName]
        }
      }
    }
  }
  return $chained
}

# remove_buffers with an empty list would strip every buffer, clock trees included, so it is
# called only with names.
proc remove_rebuffer_chains {} {
  set chained [rebuffer_chain_cells]
  puts "rebuffer cells in series chains: [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}[sta::get_cells $chained]
  }
}

# Three rounds on placement parasitics. The chains are taken out after each of the first two,
# and the last round sizes cells and swaps pins but inserts no buffer, so that it cannot string
# chains again.
proc repair_setup {} {
  foreach round {1 2 3} {
    set options {-setup -skip_last_gasp -skip_gate_cloning -repair_tns 100}
    if {$round == 3} {
      lappend options -skip_buffering
    }
    repair_timing {*}$options
    if {$round < 3} {
      remove_rebuffer_chains
      estimate_parasitics -placement
    }
  }
  remove_rebuffer_chains
}
