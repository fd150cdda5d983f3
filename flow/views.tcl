# Hand-off views, one session for each corner (VIEW_CORNER), since a timing model written with
# several corners loaded takes the slow clock-to-output at every corner. VIEW_MODE=shift writes
# only that mode's constraints.
source flow/setup.tcl
set corner $::env(VIEW_CORNER)
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
set corners [list $corner]
set view_dir $build_dir/views
file mkdir $view_dir
set ::clock_tree_built 1
load_stage $build_dir/final.odb $mode

if {$mode eq "shift"} {
  write_sdc -no_timestamp $view_dir/$design.shift.sdc
} else {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/$design.$corner.spef
  read_spef $view_dir/$design.$corner.spef

  # only this corner is loaded, so the model is this corner's
  write_timing_model $view_dir/${design}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog $view_dir/$design.v
    write_sdc -no_timestamp $view_dir/$design.func.sdc
  }
}
