module pac_reset_sync #(
  // assert on a clock edge as well, for loads that must see the reset only in step with clk
  parameter bit ASSERT_ON_CLOCK = 1'b0
) (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_func_n
);

  logic stage1;
  // kept so that the second register keeps its name rather than taking that of rst_func_n,
  // since the flow and the reset simulation find these registers by name
  (* keep *)
  logic stage2;

  // kept apart from the other copies, which synthesis would otherwise merge into one
  if (ASSERT_ON_CLOCK) begin : g_sampled
    (* keep *)
    always_ff @(posedge clk) begin
      stage1 <= rst_async_n;
      stage2 <= stage1;
    end
  end else begin : g_cleared
    (* keep *)
    always_ff @(posedge clk or negedge rst_async_n) begin
      if (!rst_async_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end

  // the tester drives the reset directly while test_mode is high
  sg13g2_mux2_2 u_bypass (
    .A0(stage2),
    .A1(rst_async_n),
    .S (test_mode),
    .X (rst_sync_n)
  );

  // ahead of the bypass, for loads that the tester must not reach
  assign rst_func_n = stage2;

endmodule
