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
  logic signed [3:0]  cos_high;
  logic signed [4:0]  cos_low;
  logic signed [3:0]  sin_high;
  logic signed [4:0]  sin_low;

  logic               product_valid;
  logic signed [13:0] i_cos_high;
  logic signed [13:0] i_cos_low;
  logic signed [13:0] q_sin_high;
  logic signed [13:0] q_sin_low;
  logic signed [13:0] i_sin_high;
  logic signed [13:0] i_sin_low;
  logic signed [13:0] q_cos_high;
  logic signed [13:0] q_cos_low;

  // the six bits under the rounding bit only feed the carries
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [18:0] real_full;
  logic signed [18:0] imag_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               sum_valid;
  logic        [12:0] real_sum;
  logic        [12:0] imag_sum;

  logic        [11:0] real_rounded;
  logic        [11:0] imag_rounded;
  logic               real_clip;
  logic               imag_clip;
  logic        [9:0]  real_out;
  logic        [9:0]  imag_out;

  assign in_i = word_in[9:0];
  assign in_q = word_in[19:10];

  // each coefficient as a signed high nibble times 16 plus an unsigned low nibble
  assign cos_high = cosine[7:4];
  assign cos_low  = {1'b0, cosine[3:0]};
  assign sin_high = sine[7:4];
  assign sin_low  = {1'b0, sine[3:0]};

  // partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      i_cos_high    <= '0;
      i_cos_low     <= '0;
      q_sin_high    <= '0;
      q_sin_low     <= '0;
      i_sin_high    <= '0;
      i_sin_low     <= '0;
      q_cos_high    <= '0;
      q_cos_low     <= '0;
    end else begin
      product_valid <= word_in[20] & !flush;
      i_cos_high    <= in_i * cos_high;
      i_cos_low     <= in_i * cos_low;
      q_sin_high    <= in_q * sin_high;
      q_sin_low     <= in_q * sin_low;
      i_sin_high    <= in_i * sin_high;
      i_sin_low     <= in_i * sin_low;
      q_cos_high    <= in_q * cos_high;
      q_cos_low     <= in_q * cos_low;
    end
  end

  // sums of four partial products, bits below the rounding bit are not needed
  assign real_full = (19'(i_cos_high) <<< 4) + 19'(i_cos_low) - (19'(q_sin_high) <<< 4) - 19'(q_sin_low);
  assign imag_full = (19'(i_sin_high) <<< 4) + 19'(i_sin_low) + (19'(q_cos_high) <<< 4) + 19'(q_cos_low);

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
