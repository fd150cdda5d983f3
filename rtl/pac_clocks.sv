module pac_clocks (
  input  logic clk_smp,
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_smp_n,
  output logic clk_smp_root,
  output logic clk_smp2_root,
  output logic clk_smp4_root,
  output logic hclk_root,
  output logic lo_clk,
  output logic rst_smp_sync_n,
  output logic rst_smp2_sync_n,
  output logic rst_smp4_sync_n
);

  logic [1:0] divider;
  logic       smp_reset_func_n;
  logic       divider_reset_n;
  logic       div2_clk;
  logic       div4_clk;

  // sample clock root
  pac_clock_mux u_smp_mux (
    .clk_func   (clk_smp),
    .clk_test   (scan_clk),
    .select_test(test_mode),
    .clk_out    (clk_smp_root)
  );

  pac_reset_sync u_smp_reset (
    .clk        (clk_smp_root),
    .rst_async_n(rst_smp_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_smp_sync_n),
    .rst_func_n (smp_reset_func_n)
  );

  // The divider is bypassed in test mode, so its reset is held off there. Through the reset
  // bypass, rst_smp_n would make the two flops port registers of scan_clk, clocked at the root
  // about 2 ns ahead of the rest. The gate takes the synchronizer ahead of its bypass, so that
  // the flops, whose recovery is timed against the root, stay off the reset tree.
  sg13g2_or2_1 u_divider_reset (
    .A(smp_reset_func_n),
    .B(test_mode),
    .X(divider_reset_n)
  );

  // a down counter, so that both bits rise on the same edge
  always_ff @(posedge clk_smp_root or negedge divider_reset_n) begin
    if (!divider_reset_n) begin
      divider <= 2'b00;
    end else begin
      divider <= divider - 2'd1;
    end
  end

  // divided clocks are defined on these buffers
  pac_clock_buf u_div2_buf (
    .clk_in (divider[0]),
    .clk_out(div2_clk)
  );

  pac_clock_buf u_div4_buf (
    .clk_in (divider[1]),
    .clk_out(div4_clk)
  );

  pac_clock_mux u_smp2_mux (
    .clk_func   (div2_clk),
    .clk_test   (scan_clk),
    .select_test(test_mode),
    .clk_out    (clk_smp2_root)
  );

  pac_clock_mux u_smp4_mux (
    .clk_func   (div4_clk),
    .clk_test   (scan_clk),
    .select_test(test_mode),
    .clk_out    (clk_smp4_root)
  );

  pac_reset_sync u_smp2_reset (
    .clk        (clk_smp2_root),
    .rst_async_n(rst_smp_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_smp2_sync_n)
  );

  pac_reset_sync u_smp4_reset (
    .clk        (clk_smp4_root),
    .rst_async_n(rst_smp_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_smp4_sync_n)
  );

  // fabric clock root
  pac_clock_mux u_hclk_mux (
    .clk_func   (hclk),
    .clk_test   (scan_clk),
    .select_test(test_mode),
    .clk_out    (hclk_root)
  );

  // forwarded divided clock for the LO dividers
  pac_clock_buf u_lo_clk_buf (
    .clk_in (clk_smp4_root),
    .clk_out(lo_clk)
  );

endmodule
