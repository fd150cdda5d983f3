source flow/setup.tcl
# after the tree: clocks propagated, port budgets from the tree's mean arrival
set ::clock_tree_built 1
load_stage $build_dir/size2.odb

# Metal fill by the platform's rules, without TopMetal2, which belongs to the chip. The
# run-time copy of the rules leaves that layer out.
exec python3 -c {import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["TopMetal2"]; json.dump(rules, open(sys.argv[2], "w"), indent=1)} \
  $platform_dir/fill.json $build_dir/fill.json
density_fill -rules $build_dir/fill.json
global_connect
audit_supplies

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells sg13g2_decap_4 sg13g2_decap_8] $build_dir/final.v
report_design_area > $report_dir/final_area.txt

# GDS by KLayout. Its technology file is written beside the DEF, because the LEF paths in it
# count from the DEF's folder and a DEF streamed from elsewhere loses its vias.
set lyt $build_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt --output $lyt \
  --lef-files $tech_lef $cell_lef {*}$macro_lefs --reference-dir $build_dir
# the layer map is named relative to the technology file, so it is given with its full path
set file [open $lyt]
set text [string map [list <map-file>sg13g2.map</map-file> <map-file>$platform_dir/sg13g2.map</map-file>] [read $file]]
close $file
set file [open $lyt w]
puts -nonewline $file $text
close $file
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/final.def \
  -rd in_files=[join [concat $platform_dir/gds/sg13g2_stdcell.gds $macro_gds] " "] \
  -rd seal_file= -rd out_file=$build_dir/final.gds -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
