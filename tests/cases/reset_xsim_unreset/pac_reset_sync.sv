// Bad input for scripts/reset_xsim.py --replace: the synchronizer stages have no
// reset, so no sample domain is ever reset.
module pac_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= 1'b1;
    stage2 <= stage1;
  end

  sg13g2_mux2_2 u_bypass (
    .A0(stage2),
    .A1(rst_async_n),
    .S (test_mode),
    .X (rst_sync_n)
  );

endmodule
