module pac_clock_buf (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_4 u_cell (
    .A(clk_in),
    .X(clk_out)
  );

endmodule
