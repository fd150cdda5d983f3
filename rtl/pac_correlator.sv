module pac_correlator
  import pac_pkg::*;
#(
  parameter int LAG_LANES = 8,
  parameter int SUM_WIDTH = 20
) (
  input  logic                                clk_smp,
  input  logic                                clk_smp2,
  input  logic                                rst_smp_n,
  input  logic                                rst_smp2_n,
  input  logic                                scan_en,

  // run settings and the round's tone
  input  logic [5:0]                          capture_offset,
  input  logic [7:0]                          lag_base,
  input  logic [14:0]                         seed,
  input  logic [15:0]                         tone_step,

  // prepare is the probe start; correlate_start covers exactly one clk_smp2 edge
  input  logic                                prepare,
  input  logic                                correlate_start,
  input  logic                                busy,

  // capture buffer read for the AHB slave (clk_smp2)
  input  logic                                cap_req,
  input  logic [2:0]                          cap_buffer,
  input  logic [7:0]                          cap_word,
  output logic                                cap_done,
  output logic                                cap_error,
  output logic [47:0]                         cap_data,

  // capture buffers (clk_smp2)
  output logic [ELEMENTS-1:0]                 read_enable,
  output logic [7:0]                          read_address,
  input  logic [ELEMENTS-1:0][47:0]           read_data,

  // holding bank towards the peak search
  output logic [LAG_LANES-1:0][SUM_WIDTH-1:0] bank_real,
  output logic [LAG_LANES-1:0][SUM_WIDTH-1:0] bank_imag,
  output logic                                bank_toggle,
  output logic [2:0]                          bank_receiver,

  // capture flag checks, clk_smp pulses
  output logic                                align_error_found,
  output logic                                clip_found
);

  localparam int SAMPLE_WIDTH = 12;
  localparam int GROUP_SIZE   = 4;
  localparam int GROUPS       = (LAG_LANES + GROUP_SIZE - 1) / GROUP_SIZE;

  typedef struct packed {
    logic       valid;
    logic       host;
    logic [2:0] buffer;
    logic       first;
    logic       last;
  } read_token_t;

  // read sequence
  logic        access_valid;
  logic        access_host;
  logic [2:0]  access_buffer;
  logic [7:0]  access_word;
  logic        access_last;
  read_token_t token_sram;
  read_token_t token_data;
  read_token_t token_mux;
  logic        mux_clock;
  logic [47:0] mux_data;

  // unpack and derotator
  logic              divider_lsb;
  logic              unpack_next_present;
  logic              unpack_next_first;
  logic [3:0]        next_index;
  logic signed [7:0] next_cosine;
  logic signed [7:0] next_sine;
  logic [15:0]       phase_ahead;
  logic [15:0]       phase_following;
  logic [23:0]       unpack_sample;
  logic              unpack_present;
  logic              unpack_first;
  logic              unpack_last;
  logic [2:0]        unpack_buffer;
  logic signed [7:0] unpack_cosine;
  logic signed [7:0] unpack_sine;
  logic signed [13:0] product_ic_high;
  logic signed [13:0] product_qs_high;
  logic signed [13:0] product_qc_high;
  logic signed [13:0] product_is_high;
  logic signed [14:0] product_ic_low;
  logic signed [14:0] product_qs_low;
  logic signed [14:0] product_qc_low;
  logic signed [14:0] product_is_low;
  logic signed [9:0]  unpack_i;
  logic signed [9:0]  unpack_q;
  logic signed [3:0]  cosine_high;
  logic signed [3:0]  sine_high;
  logic signed [4:0]  cosine_low;
  logic signed [4:0]  sine_low;
  logic               product_present;
  logic               product_first;
  logic               product_last;
  logic               product_valid;
  logic [2:0]         product_buffer;
  logic signed [10:0] derotated_real;
  logic signed [10:0] derotated_imag;
  logic               derotated_present;
  logic               derotated_first;
  logic               derotated_last;
  logic               derotated_valid;
  logic [2:0]         derotated_buffer;
  logic signed [SAMPLE_WIDTH-1:0] pair_plus;
  logic signed [SAMPLE_WIDTH-1:0] pair_minus;
  logic               pair_present;
  logic               pair_first;
  logic               pair_last;
  logic               pair_valid;
  logic [2:0]         pair_buffer;

  // fan-out to the lanes
  logic signed [SAMPLE_WIDTH-1:0] group_plus    [GROUPS];
  logic signed [SAMPLE_WIDTH-1:0] group_minus   [GROUPS];
  logic                           lane_present  [LAG_LANES];
  logic                           lane_first    [LAG_LANES];
  logic                           lane_valid    [LAG_LANES];
  logic                           lanes_last;
  logic [2:0]                     lanes_buffer;
  logic signed [SUM_WIDTH-1:0]    lane_real [LAG_LANES];
  logic signed [SUM_WIDTH-1:0]    lane_imag [LAG_LANES];

  // reference
  logic signed [10:0] reference_start;
  logic signed [10:0] prepare_first;
  logic signed [10:0] lowest_index;
  logic               preparing;
  logic [5:0]         prepare_count;
  logic [15:0]        phase_start;
  logic signed [10:0] reference_position;
  logic [14:0]        reference_generator;
  logic [LAG_LANES-1:0] reference_present;
  logic [LAG_LANES-1:0] reference_a;
  logic [LAG_LANES-1:0] reference_b;
  logic [14:0]        snapshot_generator;
  logic [LAG_LANES-2:0] snapshot_present;
  logic [LAG_LANES-2:0] snapshot_a;
  logic [LAG_LANES-2:0] snapshot_b;
  logic               reference_done;
  logic               phase_done;
  logic               restore;
  logic               shift_in;
  logic [14:0]        source_generator;
  logic signed [10:0] source_position;
  logic               entry_present;
  logic               entry_a;
  logic               entry_b;

  // holding bank
  logic       term_last;
  logic       copy_pending;
  logic [2:0] copy_receiver;
  logic       bank_clock;

  // read sequence: buffers 0 to 7 back to back, or one host word
  assign access_last = access_buffer == 3'd7 && access_word == 8'hff;

  always_ff @(posedge clk_smp2 or negedge rst_smp2_n) begin
    if (!rst_smp2_n) begin
      access_valid  <= 1'b0;
      access_host   <= 1'b0;
      access_buffer <= '0;
      access_word   <= '0;
    end else begin
      if (correlate_start) begin
        access_valid  <= 1'b1;
        access_host   <= 1'b0;
        access_buffer <= '0;
        access_word   <= '0;
      end else if (access_valid && !access_host && !access_last) begin
        {access_buffer, access_word} <= {access_buffer, access_word} + 11'd1;
      end else if (cap_req && !busy) begin
        access_valid  <= 1'b1;
        access_host   <= 1'b1;
        access_buffer <= cap_buffer;
        access_word   <= cap_word;
      end else begin
        access_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < ELEMENTS; buffer++) begin
      read_enable[buffer] = access_valid && access_buffer == 3'(buffer);
    end
  end

  assign read_address = access_word;

  // tokens beside the SRAM, its read register and the multiplexer register
  always_ff @(posedge clk_smp2 or negedge rst_smp2_n) begin
    if (!rst_smp2_n) begin
      token_sram <= '0;
      token_data <= '0;
      token_mux  <= '0;
      cap_done   <= 1'b0;
      cap_error  <= 1'b0;
    end else begin
      token_sram.valid  <= access_valid;
      token_sram.host   <= access_host;
      token_sram.buffer <= access_buffer;
      token_sram.first  <= access_word == 8'h00;
      token_sram.last   <= access_word == 8'hff;
      token_data <= token_sram;
      token_mux  <= token_data;
      cap_done   <= (cap_req && busy) || (token_data.valid && token_data.host);
      cap_error  <= cap_req && busy;
    end
  end

  pac_clock_gate u_mux_gate (
    .clk_in     (clk_smp2),
    .enable     (token_data.valid),
    .test_enable(scan_en),
    .clk_out    (mux_clock)
  );

  always_ff @(posedge mux_clock) begin
    mux_data <= read_data[token_data.buffer];
  end

  assign cap_data = mux_data;

  // unpack: the earlier sample in the cycle that ends on a falling clk_smp2 edge; the tone
  // phase of the following sample is added ahead, so only a multiplexer feeds the table
  always_comb begin
    unpack_next_present = token_mux.valid && !token_mux.host;
    unpack_next_first   = unpack_next_present && divider_lsb && token_mux.first;
    phase_following = phase_start + tone_step;
    if (unpack_next_first) begin
      next_index = phase_start[15:12];
    end else begin
      next_index = phase_ahead[15:12];
    end
  end

  pac_tone_table u_table (
    .index (next_index),
    .cosine(next_cosine),
    .sine  (next_sine)
  );

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      divider_lsb       <= 1'b0;
      unpack_present    <= 1'b0;
      unpack_first      <= 1'b0;
      unpack_last       <= 1'b0;
      product_present   <= 1'b0;
      derotated_present <= 1'b0;
      pair_present      <= 1'b0;
      align_error_found <= 1'b0;
      clip_found        <= 1'b0;
    end else begin
      divider_lsb       <= !divider_lsb;
      unpack_present    <= unpack_next_present;
      unpack_first      <= unpack_next_first;
      unpack_last       <= unpack_next_present && !divider_lsb && token_mux.last;
      product_present   <= unpack_present;
      derotated_present <= product_present;
      pair_present      <= derotated_present;
      align_error_found <= unpack_present && (unpack_sample[23] != unpack_first);
      clip_found        <= unpack_present && (unpack_sample[21] || unpack_sample[22]);
    end
  end

  always_ff @(posedge clk_smp) begin
    if (unpack_next_present) begin
      if (unpack_next_first) begin
        phase_ahead <= phase_following;
      end else begin
        phase_ahead <= phase_ahead + tone_step;
      end
      unpack_cosine <= next_cosine;
      unpack_sine   <= next_sine;
      unpack_buffer <= token_mux.buffer;
      if (divider_lsb) begin
        unpack_sample <= mux_data[23:0];
      end else begin
        unpack_sample <= mux_data[47:24];
      end
    end
  end

  // Derotation by the conjugate tone, floor division by 128. Each coefficient is split into
  // a signed high nibble and an unsigned low nibble, so a cycle holds 10 x 4 products only.
  always_comb begin
    unpack_i    = $signed(unpack_sample[9:0]);
    unpack_q    = $signed(unpack_sample[19:10]);
    cosine_high = unpack_cosine[7:4];
    sine_high   = unpack_sine[7:4];
    cosine_low  = $signed({1'b0, unpack_cosine[3:0]});
    sine_low    = $signed({1'b0, unpack_sine[3:0]});
  end

  always_ff @(posedge clk_smp) begin
    product_ic_high <= unpack_i * cosine_high;
    product_qs_high <= unpack_q * sine_high;
    product_qc_high <= unpack_q * cosine_high;
    product_is_high <= unpack_i * sine_high;
    product_ic_low  <= unpack_i * cosine_low;
    product_qs_low  <= unpack_q * sine_low;
    product_qc_low  <= unpack_q * cosine_low;
    product_is_low  <= unpack_i * sine_low;
    product_first  <= unpack_first;
    product_last   <= unpack_last;
    product_valid  <= unpack_sample[20];
    product_buffer <= unpack_buffer;

    derotated_real   <= 11'((18'(product_ic_high) * 18'sd16 + 18'(product_ic_low)
                              + 18'(product_qs_high) * 18'sd16 + 18'(product_qs_low)) >>> 7);
    derotated_imag   <= 11'((18'(product_qc_high) * 18'sd16 + 18'(product_qc_low)
                              - 18'(product_is_high) * 18'sd16 - 18'(product_is_low)) >>> 7);
    derotated_first  <= product_first;
    derotated_last   <= product_last;
    derotated_valid  <= product_valid;
    derotated_buffer <= product_buffer;

    pair_plus   <= SAMPLE_WIDTH'(derotated_real) + SAMPLE_WIDTH'(derotated_imag);
    pair_minus  <= SAMPLE_WIDTH'(derotated_real) - SAMPLE_WIDTH'(derotated_imag);
    pair_first  <= derotated_first;
    pair_last   <= derotated_last;
    pair_valid  <= derotated_valid;
    pair_buffer <= derotated_buffer;
  end

  // Register tree: sample copies for each group of lanes, tokens for each lane. The copies
  // carry keep so that synthesis does not merge them back into one register.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    (* keep *)
    always_ff @(posedge clk_smp) begin
      group_plus[group]  <= pair_plus;
      group_minus[group] <= pair_minus;
    end
  end

  for (genvar lag = 0; lag < LAG_LANES; lag++) begin : g_token
    (* keep *)
    always_ff @(posedge clk_smp or negedge rst_smp_n) begin
      if (!rst_smp_n) begin
        lane_present[lag] <= 1'b0;
      end else begin
        lane_present[lag] <= pair_present;
      end
    end

    (* keep *)
    always_ff @(posedge clk_smp) begin
      lane_first[lag] <= pair_first;
      lane_valid[lag] <= pair_valid;
    end
  end

  always_ff @(posedge clk_smp) begin
    lanes_last   <= pair_last;
    lanes_buffer <= pair_buffer;
  end

  // Reference: lane l needs q(n + offset - base - l), zero for a negative index. The shift
  // register is filled once per round, while the capture runs, up to the state just before
  // index offset - base, and that state is restored at the first sample of every buffer.
  always_ff @(posedge clk_smp) begin
    reference_start <= 11'($signed({1'b0, capture_offset})) - 11'($signed({1'b0, lag_base}));
    if (lowest_index[10]) begin
      prepare_first <= lowest_index;
    end else begin
      prepare_first <= '0;
    end
  end

  assign lowest_index = 11'($signed({1'b0, capture_offset})) - 11'($signed({1'b0, lag_base}))
                        - 11'(LAG_LANES - 1);

  assign reference_done = reference_position == reference_start;
  assign phase_done     = prepare_count == capture_offset;
  assign restore        = pair_present && pair_first;
  assign shift_in       = (preparing && !reference_done) || pair_present;

  always_comb begin
    if (restore) begin
      source_generator = snapshot_generator;
      source_position  = reference_start;
    end else begin
      source_generator = reference_generator;
      source_position  = reference_position;
    end
    entry_present = !source_position[10];
    entry_a       = source_generator[14] ^ source_generator[13];
    entry_b       = source_generator[13] ^ source_generator[12];
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      preparing           <= 1'b0;
      prepare_count       <= '0;
      phase_start         <= '0;
      reference_position  <= '0;
      reference_generator <= 15'd1;
    end else begin
      if (prepare) begin
        preparing           <= 1'b1;
        prepare_count       <= '0;
        phase_start         <= '0;
        reference_position  <= prepare_first;
        reference_generator <= (seed == 15'd0) ? 15'd1 : seed;
      end else begin
        if (preparing && !phase_done) begin
          prepare_count <= prepare_count + 6'd1;
          phase_start   <= phase_start + tone_step;
        end
        if (preparing && reference_done && phase_done) begin
          preparing <= 1'b0;
        end
        if (shift_in) begin
          reference_position <= source_position + 11'sd1;
          if (entry_present) begin
            reference_generator <= {source_generator[12:0], entry_a, entry_b};
          end else begin
            reference_generator <= source_generator;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    if (shift_in && !prepare) begin
      if (restore) begin
        reference_present <= {snapshot_present, entry_present};
        reference_a       <= {snapshot_a, entry_a};
        reference_b       <= {snapshot_b, entry_b};
      end else begin
        reference_present <= {reference_present[LAG_LANES-2:0], entry_present};
        reference_a       <= {reference_a[LAG_LANES-2:0], entry_a};
        reference_b       <= {reference_b[LAG_LANES-2:0], entry_b};
      end
    end
    if (preparing && reference_done && phase_done) begin
      snapshot_generator <= reference_generator;
      snapshot_present   <= reference_present[LAG_LANES-2:0];
      snapshot_a         <= reference_a[LAG_LANES-2:0];
      snapshot_b         <= reference_b[LAG_LANES-2:0];
    end
  end

  // lag lanes
  for (genvar lag = 0; lag < LAG_LANES; lag++) begin : g_lane
    pac_lag_lane #(
      .SAMPLE_WIDTH(SAMPLE_WIDTH),
      .SUM_WIDTH   (SUM_WIDTH)
    ) u_lane (
      .clk              (clk_smp),
      .rst_n            (rst_smp_n),
      .scan_en          (scan_en),
      .sample_present   (lane_present[lag]),
      .sample_first     (lane_first[lag]),
      .sample_valid     (lane_valid[lag]),
      .sum_plus         (group_plus[lag / GROUP_SIZE]),
      .sum_minus        (group_minus[lag / GROUP_SIZE]),
      .reference_present(reference_present[lag]),
      .reference_a      (reference_a[lag]),
      .reference_b      (reference_b[lag]),
      .sum_real         (lane_real[lag]),
      .sum_imag         (lane_imag[lag])
    );
  end

  // Holding bank, loaded two cycles after a buffer's last sample reaches the lanes. That edge
  // is a falling clk_smp2 edge, never a clk_smp4 edge, so the peak search sees a stable toggle.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      term_last    <= 1'b0;
      copy_pending <= 1'b0;
      bank_toggle  <= 1'b0;
    end else begin
      term_last    <= lane_present[0] && lanes_last;
      copy_pending <= term_last;
      bank_toggle  <= bank_toggle ^ copy_pending;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (lane_present[0] && lanes_last) begin
      copy_receiver <= lanes_buffer;
    end
  end

  pac_clock_gate u_bank_gate (
    .clk_in     (clk_smp),
    .enable     (copy_pending),
    .test_enable(scan_en),
    .clk_out    (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    bank_receiver <= copy_receiver;
    for (int lag = 0; lag < LAG_LANES; lag++) begin
      bank_real[lag] <= lane_real[lag];
      bank_imag[lag] <= lane_imag[lag];
    end
  end

  // signals read by clk_smp2 and clk_smp4 registers change only on falling clk_smp2 edges
  assert property (@(posedge clk_smp) !(copy_pending && !divider_lsb));

endmodule
