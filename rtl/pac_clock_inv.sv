module pac_clock_inv (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_inv_4 u_cell (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
