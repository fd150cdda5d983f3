module pac_peak_search #(
  parameter int LAG_LANES = 8,
  parameter int SUM_WIDTH = 20
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // holding bank and its receiver (clk_smp registers, stable while searched)
  input  logic [LAG_LANES-1:0][SUM_WIDTH-1:0] bank_real,
  input  logic [LAG_LANES-1:0][SUM_WIDTH-1:0] bank_imag,
  input  logic                                bank_toggle,
  input  logic [2:0]                          bank_receiver,
  input  logic [4:0]                          round_index,

  // result memory write
  output logic                                write_request,
  output logic [7:0]                          write_address,
  output logic [63:0]                         write_data,

  // events, one cycle each
  output logic                                result_written,
  output logic                                result_last,
  output logic                                edge_peak_found
);

  localparam int PAIRS            = (LAG_LANES + 1) / 2;
  localparam int SETUP_HOLD       = 5 - PAIRS;
  localparam int PAIR_BITS        = $clog2(PAIRS + 1);
  localparam int MAGNITUDE_WIDTH  = SUM_WIDTH;
  localparam int TOTAL_WIDTH      = MAGNITUDE_WIDTH + $clog2(LAG_LANES);
  localparam int NUMERATOR_WIDTH  = MAGNITUDE_WIDTH + 4 + $clog2(LAG_LANES);
  localparam int DIVISOR_WIDTH    = TOTAL_WIDTH + 11;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    SETUP,
    DIVIDE,
    WRITE
  } search_state_t;

  search_state_t                      state;
  logic                               seen_toggle;
  logic [PAIR_BITS-1:0]               pair_select;
  logic [PAIR_BITS-1:0]               pair_number;
  logic                               pair_clock;
  logic [2*PAIRS-1:0][SUM_WIDTH-1:0]  padded_real;
  logic [2*PAIRS-1:0][SUM_WIDTH-1:0]  padded_imag;
  logic [SUM_WIDTH-1:0]               low_real;
  logic [SUM_WIDTH-1:0]               low_imag;
  logic [SUM_WIDTH-1:0]               high_real;
  logic [SUM_WIDTH-1:0]               high_imag;
  logic [MAGNITUDE_WIDTH-1:0]         low_magnitude;
  logic [MAGNITUDE_WIDTH-1:0]         high_magnitude;
  logic                               take_low;
  logic                               take_high;
  logic [MAGNITUDE_WIDTH-1:0]         leader_magnitude;
  logic [MAGNITUDE_WIDTH-1:0]         best_magnitude;
  logic [SUM_WIDTH-1:0]               best_real;
  logic [SUM_WIDTH-1:0]               best_imag;
  logic [3:0]                         best_lag;
  logic [TOTAL_WIDTH-1:0]             total;
  logic [TOTAL_WIDTH-1:0]             others;
  logic [NUMERATOR_WIDTH-1:0]         numerator;
  logic                               saturate;
  logic                               silent;
  logic [NUMERATOR_WIDTH-1:0]         remainder;
  logic [DIVISOR_WIDTH-1:0]           divisor;
  logic [11:0]                        quotient;
  logic [2:0]                         divide_count;
  logic [DIVISOR_WIDTH-1:0]           remainder_wide;
  logic                               bit_high;
  logic [DIVISOR_WIDTH-1:0]           remainder_middle;
  logic                               bit_low;
  logic [NUMERATOR_WIDTH-1:0]         remainder_next;
  logic [11:0]                        quality;

  function automatic logic [MAGNITUDE_WIDTH-1:0] magnitude(input logic [SUM_WIDTH-1:0] real_part,
                                                           input logic [SUM_WIDTH-1:0] imag_part);
    logic [SUM_WIDTH-1:0] real_abs;
    logic [SUM_WIDTH-1:0] imag_abs;
    real_abs = real_part[SUM_WIDTH-1] ? -real_part : real_part;
    imag_abs = imag_part[SUM_WIDTH-1] ? -imag_part : imag_part;
    if (real_abs > imag_abs) begin
      return real_abs + (imag_abs >> 1);
    end
    return imag_abs + (real_abs >> 1);
  endfunction

  // two lags a cycle from the bank; a zero lag pads an odd count and can never win
  assign padded_real = (2 * PAIRS * SUM_WIDTH)'(bank_real);
  assign padded_imag = (2 * PAIRS * SUM_WIDTH)'(bank_imag);

  pac_clock_gate u_pair_gate (
    .clk_in     (clk),
    .enable     ((state == IDLE && bank_toggle != seen_toggle) || state == SCAN),
    .test_enable(scan_en),
    .clk_out    (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    low_real  <= padded_real[2 * pair_select];
    low_imag  <= padded_imag[2 * pair_select];
    high_real <= padded_real[2 * pair_select + 1];
    high_imag <= padded_imag[2 * pair_select + 1];
  end

  // lowest lag of the largest magnitude
  always_comb begin
    low_magnitude    = magnitude(low_real, low_imag);
    high_magnitude   = magnitude(high_real, high_imag);
    take_low         = pair_number == '0 || low_magnitude > best_magnitude;
    leader_magnitude = take_low ? low_magnitude : best_magnitude;
    take_high        = high_magnitude > leader_magnitude;
  end

  // quality = min(4095, 16 m (L-1) / others), 0 where m is 0 and 4095 where only the others sum to 0
  always_comb begin
    others    = total - TOTAL_WIDTH'(best_magnitude);
    numerator = NUMERATOR_WIDTH'(best_magnitude) * NUMERATOR_WIDTH'(16 * (LAG_LANES - 1));
  end

  // quotient bits two a cycle, restoring
  always_comb begin
    remainder_wide   = DIVISOR_WIDTH'(remainder);
    bit_high         = remainder_wide >= divisor;
    remainder_middle = bit_high ? remainder_wide - divisor : remainder_wide;
    bit_low          = remainder_middle >= (divisor >> 1);
    remainder_next   = NUMERATOR_WIDTH'(bit_low ? remainder_middle - (divisor >> 1) : remainder_middle);
    quality          = silent ? 12'd0 : saturate ? 12'hfff : quotient;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      seen_toggle     <= 1'b0;
      pair_select     <= '0;
      write_request   <= 1'b0;
      result_written  <= 1'b0;
      result_last     <= 1'b0;
      edge_peak_found <= 1'b0;
    end else begin
      write_request   <= 1'b0;
      result_written  <= write_request;
      result_last     <= write_request && write_address[2:0] == 3'd7;
      edge_peak_found <= 1'b0;
      case (state)
        IDLE: begin
          if (bank_toggle != seen_toggle) begin
            seen_toggle <= bank_toggle;
            pair_select <= PAIR_BITS'(1);
            state       <= SCAN;
          end
        end
        SCAN: begin
          if (pair_number == PAIR_BITS'(PAIRS - 1)) begin
            pair_select <= '0;
            state       <= SETUP;
          end else begin
            pair_select <= pair_select + PAIR_BITS'(1);
          end
        end
        SETUP: begin
          if (divide_count == 3'(SETUP_HOLD)) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (divide_count == 3'd5) begin
            state <= WRITE;
          end
        end
        default: begin
          write_request   <= 1'b1;
          edge_peak_found <= best_lag == 4'd0 || best_lag == 4'(LAG_LANES - 1);
          state           <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      pair_number   <= '0;
      write_address <= {round_index, bank_receiver};
    end

    if (state == SCAN) begin
      pair_number <= pair_number + PAIR_BITS'(1);
      if (take_high) begin
        best_magnitude <= high_magnitude;
        best_real      <= high_real;
        best_imag      <= high_imag;
        best_lag       <= 4'(2 * pair_number + 1);
      end else if (take_low) begin
        best_magnitude <= low_magnitude;
        best_real      <= low_real;
        best_imag      <= low_imag;
        best_lag       <= 4'(2 * pair_number);
      end
      if (pair_number == '0) begin
        total <= TOTAL_WIDTH'(low_magnitude) + TOTAL_WIDTH'(high_magnitude);
      end else begin
        total <= total + TOTAL_WIDTH'(low_magnitude) + TOTAL_WIDTH'(high_magnitude);
      end
    end

    // Fewer than ten lanes wait in SETUP for the pairs they do not scan, so the result is
    // written on the same clk_smp4 cycle and the round keeps its length for every lane count.
    if (state == SCAN) begin
      divide_count <= '0;
    end

    if (state == SETUP) begin
      saturate     <= (DIVISOR_WIDTH + 1)'(numerator) >= {others, 12'd0};
      silent       <= best_magnitude == '0;
      remainder    <= numerator;
      divisor      <= {others, 11'd0};
      quotient     <= '0;
      divide_count <= (divide_count == 3'(SETUP_HOLD)) ? 3'd0 : divide_count + 3'd1;
    end

    if (state == DIVIDE) begin
      remainder    <= remainder_next;
      divisor      <= divisor >> 2;
      quotient     <= {quotient[9:0], bit_high, bit_low};
      divide_count <= divide_count + 3'd1;
    end

    if (state == WRITE) begin
      write_data <= {24'($signed(best_real)),
                     24'($signed(best_imag)),
                     best_lag,
                     quality};
    end
  end

  // the SETUP hold assumes five pairs at most
  if (LAG_LANES < 1 || LAG_LANES > 10) begin : g_lane_check
    $error("pac_peak_search: LAG_LANES %0d is outside 1 to 10", LAG_LANES);
  end

  // the holding bank must not change while it is searched
  assert property (@(posedge clk) !(state != IDLE && bank_toggle != seen_toggle));

endmodule
