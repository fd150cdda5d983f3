yosys -import
source flow/setup.tcl

# kit cells and memories as black boxes
foreach lib $corner_libs(slow) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --top $design --compat=vcs --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# generic synthesis, flattened with '.' between instance names
scratchpad -set flatten.separator .
synth -flatten -top $design -booth -run :fine
synth -top $design -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -noabc -run fine:check
opt -purge

# registers take the names of the nets they drive
splitnets
yosys rename -wire -suffix _reg {t:$_*FF*}

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set cell_lib [lindex $corner_libs(slow) 0]
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# Map for delay at the sample clock. The script sizes and buffers inside ABC, and the
# buffers that it leaves are taken out again at the floorplan.
set abc_script $build_dir/synth_abc.script
set abc_file [open $abc_script w]
puts $abc_file "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $abc_file
set abc_constr $build_dir/synth_abc.constr
set abc_file [open $abc_constr w]
puts $abc_file "set_driving_cell sg13g2_buf_4\nset_load 10.0"
close $abc_file
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $abc_constr -D 5425

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_args {}
foreach lib $corner_libs(slow) {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
