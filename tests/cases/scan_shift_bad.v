// Bad input for scripts/scan_shift_sim.py: eight chains of four scan registers, in which
// the third register of chain 2 is held in reset and scan_out[6] is not gated by test_mode.
// The simulation must fail on both. The third register of chain 5 takes the falling edge,
// which is legal and shortens that chain's shift to three.
module masthead_pac (clk_smp,
    rst_smp_n,
    rx_in_i,
    rx_in_q,
    rx_in_valid,
    tx_out_i,
    tx_out_q,
    tx_out_valid,
    lo_phase,
    lo_clk,
    tx_in_i,
    tx_in_q,
    tx_in_valid,
    rx_out_i,
    rx_out_q,
    rx_out_valid,
    pt_in,
    pt_out,
    frame_marker,
    frame_tx,
    hclk,
    ahb_hresetn,
    ahb_hsel,
    ahb_haddr,
    ahb_htrans,
    ahb_hwrite,
    ahb_hsize,
    ahb_hburst,
    ahb_hprot,
    ahb_hmastlock,
    ahb_hready,
    ahb_hwdata,
    ahb_hrdata,
    ahb_hreadyout,
    ahb_hresp,
    scan_clk,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk_smp;
 input rst_smp_n;
 input [79:0] rx_in_i;
 input [79:0] rx_in_q;
 input [7:0] rx_in_valid;
 output [79:0] tx_out_i;
 output [79:0] tx_out_q;
 output [7:0] tx_out_valid;
 output [23:0] lo_phase;
 output lo_clk;
 input [79:0] tx_in_i;
 input [79:0] tx_in_q;
 input [7:0] tx_in_valid;
 output [79:0] rx_out_i;
 output [79:0] rx_out_q;
 output [7:0] rx_out_valid;
 input [191:0] pt_in;
 output [191:0] pt_out;
 input frame_marker;
 input frame_tx;
 input hclk;
 input ahb_hresetn;
 input ahb_hsel;
 input [11:0] ahb_haddr;
 input [1:0] ahb_htrans;
 input ahb_hwrite;
 input [2:0] ahb_hsize;
 input [2:0] ahb_hburst;
 input [3:0] ahb_hprot;
 input ahb_hmastlock;
 input ahb_hready;
 input [31:0] ahb_hwdata;
 output [31:0] ahb_hrdata;
 output ahb_hreadyout;
 output ahb_hresp;
 input scan_clk;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;
 wire clock_root;
 wire clock_inverted;
 wire zero;
 wire \chain0.stage[0] ;
 wire \chain0.stage[1] ;
 wire \chain0.stage[2] ;
 wire \chain0.stage[3] ;
 wire \chain1.stage[0] ;
 wire \chain1.stage[1] ;
 wire \chain1.stage[2] ;
 wire \chain1.stage[3] ;
 wire \chain2.stage[0] ;
 wire \chain2.stage[1] ;
 wire \chain2.stage[2] ;
 wire \chain2.stage[3] ;
 wire \chain3.stage[0] ;
 wire \chain3.stage[1] ;
 wire \chain3.stage[2] ;
 wire \chain3.stage[3] ;
 wire \chain4.stage[0] ;
 wire \chain4.stage[1] ;
 wire \chain4.stage[2] ;
 wire \chain4.stage[3] ;
 wire \chain5.stage[0] ;
 wire \chain5.stage[1] ;
 wire \chain5.stage[2] ;
 wire \chain5.stage[3] ;
 wire \chain6.stage[0] ;
 wire \chain6.stage[1] ;
 wire \chain6.stage[2] ;
 wire \chain6.stage[3] ;
 wire \chain7.stage[0] ;
 wire \chain7.stage[1] ;
 wire \chain7.stage[2] ;
 wire \chain7.stage[3] ;
 wire [7:0] chain_end;
 sg13g2_mux2_2 \u_clocks.u_smp_mux.u_cell  (.A0(clk_smp),
    .A1(scan_clk),
    .S(test_mode),
    .X(clock_root));
 sg13g2_inv_1 inverted_leaf (.A(clock_root),
    .Y(clock_inverted));
 sg13g2_tielo zero_tie (.L_LO(zero));
 sg13g2_sdfrbpq_1 \chain0.stage[0]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .Q(\chain0.stage[0] ));
 sg13g2_sdfrbpq_1 \chain0.stage[1]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain0.stage[0] ),
    .SCE(scan_en),
    .Q(\chain0.stage[1] ));
 sg13g2_sdfrbpq_1 \chain0.stage[2]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain0.stage[1] ),
    .SCE(scan_en),
    .Q(\chain0.stage[2] ));
 sg13g2_sdfrbpq_1 \chain0.stage[3]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain0.stage[2] ),
    .SCE(scan_en),
    .Q(\chain0.stage[3] ));
 sg13g2_and2_1 u_scan_gate0 (.A(test_mode),
    .B(\chain0.stage[3] ),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \chain1.stage[0]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .Q(\chain1.stage[0] ));
 sg13g2_sdfrbpq_1 \chain1.stage[1]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain1.stage[0] ),
    .SCE(scan_en),
    .Q(\chain1.stage[1] ));
 sg13g2_sdfrbpq_1 \chain1.stage[2]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain1.stage[1] ),
    .SCE(scan_en),
    .Q(\chain1.stage[2] ));
 sg13g2_sdfrbpq_1 \chain1.stage[3]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain1.stage[2] ),
    .SCE(scan_en),
    .Q(\chain1.stage[3] ));
 sg13g2_and2_1 u_scan_gate1 (.A(test_mode),
    .B(\chain1.stage[3] ),
    .X(scan_out[1]));
 sg13g2_sdfrbpq_1 \chain2.stage[0]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(scan_in[2]),
    .SCE(scan_en),
    .Q(\chain2.stage[0] ));
 sg13g2_sdfrbpq_1 \chain2.stage[1]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain2.stage[0] ),
    .SCE(scan_en),
    .Q(\chain2.stage[1] ));
 sg13g2_sdfrbpq_1 \chain2.stage[2]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(zero),
    .SCD(\chain2.stage[1] ),
    .SCE(scan_en),
    .Q(\chain2.stage[2] ));
 sg13g2_sdfrbpq_1 \chain2.stage[3]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain2.stage[2] ),
    .SCE(scan_en),
    .Q(\chain2.stage[3] ));
 sg13g2_and2_1 u_scan_gate2 (.A(test_mode),
    .B(\chain2.stage[3] ),
    .X(scan_out[2]));
 sg13g2_sdfrbpq_1 \chain3.stage[0]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(scan_in[3]),
    .SCE(scan_en),
    .Q(\chain3.stage[0] ));
 sg13g2_sdfrbpq_1 \chain3.stage[1]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain3.stage[0] ),
    .SCE(scan_en),
    .Q(\chain3.stage[1] ));
 sg13g2_sdfrbpq_1 \chain3.stage[2]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain3.stage[1] ),
    .SCE(scan_en),
    .Q(\chain3.stage[2] ));
 sg13g2_sdfrbpq_1 \chain3.stage[3]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain3.stage[2] ),
    .SCE(scan_en),
    .Q(\chain3.stage[3] ));
 sg13g2_and2_1 u_scan_gate3 (.A(test_mode),
    .B(\chain3.stage[3] ),
    .X(scan_out[3]));
 sg13g2_sdfrbpq_1 \chain4.stage[0]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(scan_in[4]),
    .SCE(scan_en),
    .Q(\chain4.stage[0] ));
 sg13g2_sdfrbpq_1 \chain4.stage[1]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain4.stage[0] ),
    .SCE(scan_en),
    .Q(\chain4.stage[1] ));
 sg13g2_sdfrbpq_1 \chain4.stage[2]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain4.stage[1] ),
    .SCE(scan_en),
    .Q(\chain4.stage[2] ));
 sg13g2_sdfrbpq_1 \chain4.stage[3]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain4.stage[2] ),
    .SCE(scan_en),
    .Q(\chain4.stage[3] ));
 sg13g2_and2_1 u_scan_gate4 (.A(test_mode),
    .B(\chain4.stage[3] ),
    .X(scan_out[4]));
 sg13g2_sdfrbpq_1 \chain5.stage[0]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(scan_in[5]),
    .SCE(scan_en),
    .Q(\chain5.stage[0] ));
 sg13g2_sdfrbpq_1 \chain5.stage[1]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain5.stage[0] ),
    .SCE(scan_en),
    .Q(\chain5.stage[1] ));
 sg13g2_sdfrbpq_1 \chain5.stage[2]$_DFF_PN0_  (.CLK(clock_inverted),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain5.stage[1] ),
    .SCE(scan_en),
    .Q(\chain5.stage[2] ));
 sg13g2_sdfrbpq_1 \chain5.stage[3]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain5.stage[2] ),
    .SCE(scan_en),
    .Q(\chain5.stage[3] ));
 sg13g2_and2_1 u_scan_gate5 (.A(test_mode),
    .B(\chain5.stage[3] ),
    .X(scan_out[5]));
 sg13g2_sdfrbpq_1 \chain6.stage[0]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(scan_in[6]),
    .SCE(scan_en),
    .Q(\chain6.stage[0] ));
 sg13g2_sdfrbpq_1 \chain6.stage[1]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain6.stage[0] ),
    .SCE(scan_en),
    .Q(\chain6.stage[1] ));
 sg13g2_sdfrbpq_1 \chain6.stage[2]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain6.stage[1] ),
    .SCE(scan_en),
    .Q(\chain6.stage[2] ));
 sg13g2_sdfrbpq_1 \chain6.stage[3]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain6.stage[2] ),
    .SCE(scan_en),
    .Q(\chain6.stage[3] ));
 assign scan_out[6] = \chain6.stage[3] ;
 sg13g2_sdfrbpq_1 \chain7.stage[0]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(scan_in[7]),
    .SCE(scan_en),
    .Q(\chain7.stage[0] ));
 sg13g2_sdfrbpq_1 \chain7.stage[1]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain7.stage[0] ),
    .SCE(scan_en),
    .Q(\chain7.stage[1] ));
 sg13g2_sdfrbpq_1 \chain7.stage[2]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain7.stage[1] ),
    .SCE(scan_en),
    .Q(\chain7.stage[2] ));
 sg13g2_sdfrbpq_1 \chain7.stage[3]$_DFF_PN0_  (.CLK(clock_root),
    .D(zero),
    .RESET_B(rst_smp_n),
    .SCD(\chain7.stage[2] ),
    .SCE(scan_en),
    .Q(\chain7.stage[3] ));
 sg13g2_and2_1 u_scan_gate7 (.A(test_mode),
    .B(\chain7.stage[3] ),
    .X(scan_out[7]));
 assign tx_out_i = 80'b0;
 assign tx_out_q = 80'b0;
 assign tx_out_valid = 8'b0;
 assign lo_phase = 24'b0;
 assign rx_out_i = 80'b0;
 assign rx_out_q = 80'b0;
 assign rx_out_valid = 8'b0;
 assign pt_out = 192'b0;
 assign ahb_hrdata = 32'b0;
 assign lo_clk = 1'b0;
 assign ahb_hreadyout = 1'b0;
 assign ahb_hresp = 1'b0;
endmodule
