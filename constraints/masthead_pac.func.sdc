# Functional mode. Times the sample domains against each other, the AHB domain with bounded
# crossings, and every port at its budget. The test muxes pass the functional clocks and the
# scan flops capture from D. Paths with test_mode high (every root on scan_clk) are timed by the
# shift mode. It leaves scan_en free, so it times the shift paths (scan_en high) and the capture
# paths (scan_en low) alike.

# sample clock
create_clock -name clk_smp -period 5.42535 [get_ports clk_smp]
set_clock_uncertainty -setup 0.163 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# The divided clocks are defined on the buffers behind the divider flops, because the tree
# builder fails on a clock defined at a register output.
create_generated_clock -name clk_smp2 -source [get_ports clk_smp] -divide_by 2 [get_pins u_clocks.u_div2_buf.u_cell/X]
set_clock_uncertainty -setup 0.326 [get_clocks clk_smp2]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp2]

# clk_smp4 comes from the second divider bit, which rises with the first
create_generated_clock -name clk_smp4 -source [get_ports clk_smp] -divide_by 4 [get_pins u_clocks.u_div4_buf.u_cell/X]
set_clock_uncertainty -setup 0.652 [get_clocks clk_smp4]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp4]

# lo_clk is clk_smp4 forwarded to the LO dividers, so lo_phase is timed against this port
create_generated_clock -name lo_clk -source [get_pins u_clocks.u_div4_buf.u_cell/X] -master_clock clk_smp4 -divide_by 1 [get_ports lo_clk]
set_clock_uncertainty -setup 0.652 [get_clocks lo_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lo_clk]

# fabric clock
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.300 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# test_mode low selects the functional clock at all four test muxes and the synchronized resets.
# scan_en low makes every scan flop capture from D. The flow leaves both free (scan_en_free), so
# that placement and repair also time the shift paths at the functional clocks and buffer the
# clock gates' test enable, which the case analysis would make a constant.
if {![info exists ::scan_en_free]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] masthead_pac.common.sdc]

# port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival clk_smp]
set hclk_outside [at_mean_arrival hclk]

# converters, west
set converter_inputs [get_ports {rx_in_i* rx_in_q* rx_in_valid*}]
set_input_delay {*}$smp_outside -max 2.7 $converter_inputs
set_input_delay {*}$smp_outside -min 0.0 $converter_inputs
set converter_outputs [get_ports {tx_out_i* tx_out_q* tx_out_valid*}]
set_output_delay {*}$smp_outside -max 2.7 $converter_outputs
set_output_delay {*}$smp_outside -min 0.0 $converter_outputs

# frame marker and direction, north
set frame_inputs [get_ports {frame_marker frame_tx}]
set_input_delay {*}$smp_outside -max 2.7 $frame_inputs
set_input_delay {*}$smp_outside -min 0.0 $frame_inputs

# beamformer, east
set beamformer_inputs [get_ports {tx_in_i* tx_in_q* tx_in_valid*}]
set_input_delay {*}$smp_outside -max 2.2 $beamformer_inputs
set_input_delay {*}$smp_outside -min 0.0 $beamformer_inputs
set beamformer_outputs [get_ports {rx_out_i* rx_out_q* rx_out_valid*}]
set_output_delay {*}$smp_outside -max 2.2 $beamformer_outputs
set_output_delay {*}$smp_outside -min 0.0 $beamformer_outputs

# beam-sum bus, south to north
set_input_delay {*}$smp_outside -max 2.4 [get_ports pt_in*]
set_input_delay {*}$smp_outside -min 0.0 [get_ports pt_in*]
set_output_delay {*}$smp_outside -max 2.4 [get_ports pt_out*]
set_output_delay {*}$smp_outside -min 0.0 [get_ports pt_out*]

# LO divider phase, against the forwarded clock at its own pin
set_output_delay -clock lo_clk -max 9.8 [get_ports lo_phase*]
set_output_delay -clock lo_clk -min 0.0 [get_ports lo_phase*]

# scan_in reaches only the first scan flop of each chain, whose SCD pin scan_en low deselects.
# A sample-clock budget keeps those pins constrained; the shift mode times them against scan_clk.
set_input_delay {*}$smp_outside -max 2.7 [get_ports scan_in*]
set_input_delay {*}$smp_outside -min 0.0 [get_ports scan_in*]

# AHB-Lite. The master releases ahb_hresetn on an hclk edge, so it is timed like the other inputs.
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set_input_delay {*}$hclk_outside -max 4.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$hclk_outside -max 4.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# rst_smp_n is asserted at any time. In this mode it reaches the reset synchronizers, one of
# which samples it on hclk, and the asynchronous clears of the crossing requests, whose release is
# synchronized on the far side.
# Its delay is bounded by one clk_smp period, and it has no hold check because no clock launches it.
# The input delay only makes the port a startpoint, so that the bound reaches the sampling
# register's D pin as well as the reset pins.
set_input_delay 0.0 -clock hclk [get_ports rst_smp_n]
set_max_delay 5.42535 -ignore_clock_latency -from [get_ports rst_smp_n]
# no clock launches rst_smp_n, see above
set_false_path -hold -from [get_ports rst_smp_n]

# Crossings from hclk pass through synchronizers or qualified handshakes, so the data path is
# bounded by one period of the receiving clock and its hold check is dropped.
set_max_delay 5.42535 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_smp]
# hclk to clk_smp2, bounded by one clk_smp2 period as above
set_max_delay 10.8507 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_smp2]
# hclk to clk_smp4, bounded by one clk_smp4 period as above
set_max_delay 21.7014 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_smp4]
# hclk is asynchronous to the sample clocks, so a hold check on these crossings means nothing
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_smp clk_smp2 clk_smp4}]

# Crossings into hclk (released resets, status and read data) are synchronized or qualified
# there, and are bounded by one hclk period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {clk_smp clk_smp2 clk_smp4}] -to [get_clocks hclk]
# the sample clocks are asynchronous to hclk, so these crossings have no hold check
set_false_path -hold -from [get_clocks {clk_smp clk_smp2 clk_smp4}] -to [get_clocks hclk]
