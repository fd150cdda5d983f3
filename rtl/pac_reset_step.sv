module pac_reset_step (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_step_n,
  output logic rst_sampled_n
);

  // One register samples the assertion. A reset of the minimum two cycles, released within the
  // 4 ns input budget, falls at least 6 ns ahead of the first edge, and a longer one is low and
  // steady at the second. The release is synchronous already, so it passes at once and a
  // transfer in the first cycle after it is taken.
  (* keep *)
  logic sampled;
  logic held_n;

  always_ff @(posedge clk) begin
    sampled <= rst_async_n;
  end

  assign held_n        = sampled | rst_async_n;
  assign rst_sampled_n = sampled;

  // the tester drives the reset directly while test_mode is high
  sg13g2_mux2_2 u_bypass (
    .A0(held_n),
    .A1(rst_async_n),
    .S (test_mode),
    .X (rst_step_n)
  );

endmodule
