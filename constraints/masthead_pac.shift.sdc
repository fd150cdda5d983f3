# Test mode. scan_clk drives all four clock roots through the test muxes, the reset synchronizers
# pass rst_smp_n from the tester, and scan_en is left free, so both the shift paths (scan_en high)
# and the capture paths (scan_en low) are timed on scan_clk. Capture paths matter for hold: with
# the divider bypassed the divided trees lose the divider's delay, while the clk_smp leaves that
# exchange data with them keep the delay added to match it in functional use.

# scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# lo_clk forwards whatever clock reaches the clk_smp4 root, which is scan_clk in this mode
create_generated_clock -name lo_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports lo_clk]
set_clock_uncertainty -setup 1.200 [get_clocks lo_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lo_clk]

# test_mode high selects scan_clk at every test mux and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] masthead_pac.common.sdc]

# tester interface
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {clk_smp hclk}} {
    lappend tester_inputs $port
  }
}
set_input_delay {*}$scan_outside -max 10.0 $tester_inputs
set_input_delay {*}$scan_outside -min 0.0 $tester_inputs

# lo_clk is a clock here too, so it has no data budget
set tester_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ne "lo_clk"} {
    lappend tester_outputs $port
  }
}
set_output_delay {*}$scan_outside -max 10.0 $tester_outputs
set_output_delay {*}$scan_outside -min 0.0 $tester_outputs
