# Cells that a session leaves as they were stay where they are: the placement is recorded when the
# session starts, and only new, resized and moved cells are legalized.

# Location, master and status of every cell now.
proc record_placement {} {
  upvar #0 placed placed
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed $inst [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
}

# Unchanged cells are locked, so that only new and resized cells move: a resized cell keeps its
# origin and may overlap its neighbours until it is legalized.
proc unchanged_cell {inst} {
  upvar #0 placed placed
  if {![dict exists $placed $inst]} {
    return 0
  }
  lassign [dict get $placed $inst] location master
  expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]}
}
proc legalize_changed {} {
  upvar #0 placed placed
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[unchanged_cell $inst] && [lindex [dict get $placed $inst] 2] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
