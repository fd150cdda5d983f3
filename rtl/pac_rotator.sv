module pac_rotator (
  input  logic        clk,
  input  logic        rst_n,

  // direction change at a release: drop every word in flight
  input  logic        flush,

  input  logic [20:0] word_in,
  input  logic [7:0]  cosine,
  input  logic [7:0]  sine,

  // {valid, q, i}, data undefined while valid is low
  output logic [20:0] word_out
);

  logic signed [9:0]  in_i;
  logic signed [9:0]  in_q;
  logic signed [7:0]  cos_value;
  logic signed [7:0]  sin_value;

  logic               product_valid;
  logic signed [17:0] i_cos;
  logic signed [17:0] q_sin;
  logic signed [17:0] i_sin;
  logic signed [17:0] q_cos;

  logic signed [18:0] real_full;
  logic signed [18:0] imag_full;
  logic               sum_valid;
  logic        [12:0] real_sum;
  logic        [12:0] imag_sum;

  logic        [11:0] real_rounded;
  logic        [11:0] imag_rounded;
  logic               real_clip;
  logic               imag_clip;
  logic        [9:0]  real_out;
  logic        [9:0]  imag_out;

  assign in_i      = word_in[9:0];
  assign in_q      = word_in[19:10];
  assign cos_value = cosine;
  assign sin_value = sine;

  // products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      i_cos         <= '0;
      q_sin         <= '0;
      i_sin         <= '0;
      q_cos         <= '0;
    end else begin
      product_valid <= word_in[20] & !flush;
      i_cos         <= in_i * cos_value;
      q_sin         <= in_q * sin_value;
      i_sin         <= in_i * sin_value;
      q_cos         <= in_q * cos_value;
    end
  end

  // sums, bits below the rounding bit are not needed
  assign real_full = i_cos - q_sin;
  assign imag_full = i_sin + q_cos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      real_sum  <= '0;
      imag_sum  <= '0;
    end else begin
      sum_valid <= product_valid & !flush;
      real_sum  <= real_full[18:6];
      imag_sum  <= imag_full[18:6];
    end
  end

  // add half, drop the fraction, clamp to 10 bits
  assign real_rounded = real_sum[12:1] + {11'd0, real_sum[0]};
  assign imag_rounded = imag_sum[12:1] + {11'd0, imag_sum[0]};

  assign real_clip = (real_rounded[11:9] != {3{real_rounded[11]}});
  assign imag_clip = (imag_rounded[11:9] != {3{imag_rounded[11]}});
  assign real_out  = real_clip ? {real_rounded[11], {9{!real_rounded[11]}}} : real_rounded[9:0];
  assign imag_out  = imag_clip ? {imag_rounded[11], {9{!imag_rounded[11]}}} : imag_rounded[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_out <= '0;
    end else begin
      word_out <= {sum_valid & !flush, imag_out, real_out};
    end
  end

endmodule
