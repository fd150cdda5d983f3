module pac_beam_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [191:0] pt_in,
  output logic [191:0] pt_out
);

  logic         rst_local_n;
  logic [191:0] stage1;
  logic [191:0] stage2;

  pac_reset_sync u_reset (
    .clk        (clk),
    .rst_async_n(rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_local_n)
  );

  // stage1 at the south edge, stage2 at the north edge
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= pt_in;
      stage2 <= stage1;
    end
  end

  assign pt_out = stage2;

endmodule
