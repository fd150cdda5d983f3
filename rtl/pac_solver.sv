module pac_solver
  import pac_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       solve_start,
  input  settings_t                  settings,
  input  element_cfg_t [ELEMENTS-1:0] current_cfg,

  // result memory, data two cycles after the read
  output logic                       mem_read,
  output logic [7:0]                 mem_address,
  input  logic [63:0]                mem_data,

  output logic                       solve_done,
  // solve_done again for each element's release bank, its coefficients and its delays apart
  output logic [ELEMENTS-1:0][1:0]   lane_solve_done,
  output element_cfg_t [ELEMENTS-1:0] solution_cfg,
  output logic [63:0]                excluded_links,
  output logic [7:0]                 excluded_count
);

  localparam int LINKS = ELEMENTS * (ELEMENTS - 1);

  // start vectors of a rotation, 2^13 and 127 * 2^6 after the CORDIC gain
  localparam logic signed [15:0] ROTATION_START = 16'sd4975;
  localparam logic signed [15:0] PAIR_START     = 16'sd4936;

  typedef enum logic [4:0] {
    IDLE,
    LINK_REQUEST,
    LINK_WAIT,
    LINK_OFFSET,
    LINK_ANGLE,
    TX_TERM,
    TX_UNIT,
    RX_TERM,
    RX_UNIT,
    TONE_TX,
    TONE_RX,
    DELAY_DIVIDE,
    DELAY_MULTIPLY,
    DELAY_STORE,
    FINAL_RX_ANGLE,
    FINAL_RX_PAIR,
    FINAL_TX_ANGLE,
    FINAL_TX_PAIR
  } state_t;

  state_t     state;
  logic [1:0] tone;
  logic [2:0] iteration;
  logic [2:0] row;
  logic [2:0] column;
  logic [2:0] element;
  logic [3:0] cycle;
  logic       delay_tx;

  logic       diagonal;
  logic       first_iteration;
  logic       last_iteration;
  logic       term_phase;
  logic       unit_phase;
  logic       tone_phase;
  logic       delay_phase;
  logic       operation_ready;
  logic       operation_skip;
  logic       partner_valid;
  logic       tone_valid;
  logic       angle_missing;
  logic       part_missing;
  logic       operation_start;
  logic       operation_busy;
  logic       step_done;

  // result word and its scaling to 14 bits
  logic signed [23:0] data_re;
  logic signed [23:0] data_im;
  logic [3:0]         data_lag;
  logic               data_used;
  logic               capture;
  logic [2:0]         data_wide;
  logic signed [13:0] scaled_re;
  logic signed [13:0] scaled_im;

  logic               link_used;
  logic [3:0]         link_lag;
  logic [8:0]         loop_delay;
  logic signed [15:0] offset_next;

  // link ring walk
  logic [5:0] link_head;
  logic [5:0] link_position;
  logic [6:0] link_ahead;
  logic [5:0] link_seek;
  logic       head_ready;
  logic       head_used;

  // lag sums against element 0, each term biased to 2 * (lag - lag of the element 0 link) + 33
  logic                           pair_step;
  logic                           pair_loaded;
  logic [3:0]                     first_column_lag;
  logic                           first_column_used;
  logic                           first_row_shift;
  logic [4:0]                     first_row_tail;
  logic [ELEMENTS-2:0][4:0]       first_row_entries;
  logic [5:0]                     rx_lag_term;
  logic [5:0]                     tx_lag_term;
  logic [15:0]                    rx_sum_next;
  logic [15:0]                    tx_row_next;
  logic [15:0]                    tx_row_sum;
  logic                           rx_sum_shift;
  logic [15:0]                    rx_sum_tail;
  logic [ELEMENTS-2:0][15:0]      rx_sum_entries;
  logic                           tx_sum_shift;
  logic [15:0]                    tx_sum_tail;
  logic [ELEMENTS-2:0][15:0]      tx_sum_entries;
  logic [15:0]                    sum_read;
  logic [10:0]                    total_read;
  logic [4:0]                     links_read;

  // delay parts
  logic               direction_tx;
  logic [12:0]        slope_head;
  logic [9:0]         divisor;
  logic               slope_negative;
  logic signed [13:0] arithmetic_operand;
  logic signed [13:0] arithmetic_sum;
  logic signed [13:0] delay_work;
  logic [4:0]         delay_quotient;
  logic [4:0]         mean;
  logic signed [10:0] part;
  logic signed [10:0] rx_part_max;
  logic signed [10:0] tx_part_max;
  logic signed [10:0] part_max;
  logic signed [11:0] gap;
  logic [3:0]         delay;
  logic [3:0]         rx_delay;
  logic [ELEMENTS-1:0] element_active;
  logic               rx_zero_linked;
  logic               tx_zero_linked;
  logic               rx_delay_keep;
  logic [5:0]         excluded_total;

  // CORDIC
  logic               cordic_load_vector;
  logic               cordic_load_angle;
  logic               cordic_rotate;
  logic signed [15:0] vector_x;
  logic signed [15:0] vector_y;
  logic signed [15:0] angle_start;
  logic signed [15:0] cordic_z;
  logic signed [15:0] x_next;
  logic signed [15:0] y_next;
  logic signed [15:0] z_next;

  // angle and phasor arithmetic
  logic [11:0]        minuend;
  logic [11:0]        subtrahend;
  logic [11:0]        angle_difference;
  logic [11:0]        reference;
  logic               reference_valid;
  logic               rx_zero_seen;
  logic               tx_zero_seen;
  logic [12:0]        slope_tail;
  logic [23:0]        tone_head;
  logic signed [13:0] base_x;
  logic signed [13:0] base_y;
  logic signed [13:0] term_x;
  logic signed [13:0] term_y;
  logic signed [13:0] sum_x;
  logic signed [13:0] sum_y;
  logic               row_nonzero;
  logic signed [13:0] row_x;
  logic signed [13:0] row_y;
  logic [8:0]         cos_half;
  logic [8:0]         sin_half;
  logic [7:0]         pair_cos;
  logic [7:0]         pair_sin;
  logic [2:0]         code_step;
  logic [7:0]         rx_cos;
  logic [7:0]         rx_sin;
  logic               rx_pair_keep;
  logic               tx_pair_keep;
  element_cfg_t       current;
  element_cfg_t       solution_next;

  // rings
  logic                                          link_shift;
  logic [12:0]                                   link_tail;
  logic [LINKS-1:0][12:0]                        link_entries;
  logic [LINKS-1:0]                              excluded_entries;
  logic                                          excluded_tail;
  logic                                          tx_angle_shift;
  logic [12:0]                                   tx_angle_tail;
  logic [ELEMENTS-1:0][12:0]                     tx_angle_entries;
  logic                                          rx_angle_shift;
  logic [12:0]                                   rx_angle_tail;
  logic [ELEMENTS-1:0][12:0]                     rx_angle_entries;
  logic                                          tx_tone_shift;
  logic [ELEMENTS-2:0][23:0]                     tx_tone_entries;
  logic                                          rx_tone_shift;
  logic [ELEMENTS-2:0][23:0]                     rx_tone_entries;
  logic                                          tx_slope_shift;
  logic [ELEMENTS-2:0][12:0]                     tx_slope_entries;
  logic                                          rx_slope_shift;
  logic [ELEMENTS-2:0][12:0]                     rx_slope_entries;
  logic                                          solution_shift;
  logic [ELEMENTS-1:0][$bits(element_cfg_t)-1:0] solution_entries;

  assign diagonal        = (row == column);
  assign first_iteration = (iteration == 3'd0);
  assign last_iteration  = (iteration == settings.iterations - 3'd1);
  assign term_phase      = (state == TX_TERM) | (state == RX_TERM);
  assign unit_phase      = (state == TX_UNIT) | (state == RX_UNIT);
  assign tone_phase      = (state == TONE_TX) | (state == TONE_RX);
  assign delay_phase     = (state == DELAY_DIVIDE) | (state == DELAY_MULTIPLY) | (state == DELAY_STORE);

  // result word
  assign data_re   = mem_data[63:40];
  assign data_im   = mem_data[39:16];
  assign data_lag  = mem_data[15:12];
  assign data_used = (mem_data[11:0] >= settings.threshold) & (mem_data[11:0] != 12'd0);
  assign capture   = (state == LINK_WAIT) & (cycle == 4'd2);

  // shift in steps of 4 until both parts fit in 14 bits
  always_comb begin
    data_wide[0] = (data_re[23:13] != {11{data_re[23]}}) | (data_im[23:13] != {11{data_im[23]}});
    data_wide[1] = (data_re[23:17] != {7{data_re[23]}}) | (data_im[23:17] != {7{data_im[23]}});
    data_wide[2] = (data_re[23:21] != {3{data_re[23]}}) | (data_im[23:21] != {3{data_im[23]}});
    if (!data_wide[0]) begin
      scaled_re = data_re[13:0];
      scaled_im = data_im[13:0];
    end else if (!data_wide[1]) begin
      scaled_re = data_re[17:4];
      scaled_im = data_im[17:4];
    end else if (!data_wide[2]) begin
      scaled_re = data_re[21:8];
      scaled_im = data_im[21:8];
    end else begin
      scaled_re = {{2{data_re[23]}}, data_re[23:12]};
      scaled_im = {{2{data_im[23]}}, data_im[23:12]};
    end
  end

  // loop delay phase, tone step times (base + lag) by Horner steps
  assign loop_delay  = {1'b0, settings.lag_base} + {5'd0, link_lag};
  assign offset_next = {cordic_z[14:0], 1'b0} + (loop_delay[4'd8 - cycle] ? settings.tone_step[tone] : 16'd0);

  // the link ring holds one tone in row order without the diagonal
  always_comb begin
    link_position = {row, 3'd0} - {3'd0, row} + {3'd0, column} - {5'd0, column > row};
    head_ready    = (link_head == link_position);
    head_used     = link_entries[0][0];

    // while a term rotates, run ahead to where the next one can start at the earliest
    link_ahead = {1'b0, link_position} + ((state == TX_TERM) ? 7'd1 : 7'd7);
    if (term_phase & (cycle != 4'd0)) begin
      link_seek = (link_ahead >= 7'(LINKS)) ? 6'(link_ahead - 7'(LINKS)) : link_ahead[5:0];
    end else begin
      link_seek = link_position;
    end
  end

  // An angle ring entry carries a valid bit, clear where the unit step had no term. unit(0) is
  // no phasor, so such an entry adds nothing to a later sum, and a zero tone sum keeps the pair.
  assign row_nonzero   = (row_x != 14'sd0) | (row_y != 14'sd0);
  assign partner_valid = (state == TX_TERM) ? (first_iteration | rx_angle_entries[0][12]) : tx_angle_entries[0][12];
  assign tone_valid    = ((state == TONE_TX) ? tx_angle_entries[0][12] : rx_angle_entries[0][12]) & reference_valid;
  assign angle_missing = (element == 3'd0) ? !((state == FINAL_TX_ANGLE) ? tx_zero_seen : rx_zero_seen)
                                           : (tone_head == 24'd0);

  // CORDIC operations load in cycle 0 and run two micro-rotations in each of cycles 1 to 7
  always_comb begin
    case (state)
      TX_TERM,
      RX_TERM: begin
        operation_ready = !diagonal & head_ready & head_used & partner_valid;
        operation_skip  = diagonal | (head_ready & !(head_used & partner_valid));
      end
      TX_UNIT,
      RX_UNIT: begin
        operation_ready = row_nonzero;
        operation_skip  = !row_nonzero;
      end
      TONE_TX,
      TONE_RX: begin
        operation_ready = (element != 3'd0) & tone_valid;
        operation_skip  = (element == 3'd0) | !tone_valid;
      end
      FINAL_RX_ANGLE,
      FINAL_TX_ANGLE: begin
        operation_ready = (element != 3'd0) & (tone_head != 24'd0);
        operation_skip  = (element == 3'd0) | (tone_head == 24'd0);
      end
      FINAL_RX_PAIR,
      FINAL_TX_PAIR: begin
        operation_ready = 1'b1;
        operation_skip  = 1'b0;
      end
      default: begin
        operation_ready = 1'b0;
        operation_skip  = 1'b0;
      end
    endcase

    operation_start = (cycle == 4'd0) & operation_ready;
    operation_busy  = (cycle != 4'd0) & (term_phase | unit_phase | tone_phase | (state == LINK_ANGLE) | (state >= FINAL_RX_ANGLE));
    step_done       = (operation_busy & (cycle == 4'd7)) | ((cycle == 4'd0) & operation_skip);

    case (state)
      LINK_ANGLE,
      TX_UNIT,
      RX_UNIT,
      FINAL_RX_ANGLE,
      FINAL_TX_ANGLE: cordic_rotate = 1'b0;
      default:        cordic_rotate = 1'b1;
    endcase

    cordic_load_vector = capture | operation_start;
    cordic_load_angle  = capture | (state == LINK_OFFSET) | operation_start | (((state == FINAL_RX_ANGLE) | (state == FINAL_TX_ANGLE)) & (cycle == 4'd0));
  end

  always_comb begin
    tone_head = ((state == TONE_TX) | (state == FINAL_TX_ANGLE)) ? tx_tone_entries[0] : rx_tone_entries[0];

    vector_x = ROTATION_START;
    vector_y = 16'sd0;
    if (state == LINK_WAIT) begin
      vector_x = {{2{scaled_re[13]}}, scaled_re};
      vector_y = {{2{scaled_im[13]}}, scaled_im};
    end else if (unit_phase) begin
      vector_x = {{2{row_x[13]}}, row_x};
      vector_y = {{2{row_y[13]}}, row_y};
    end else if ((state == FINAL_RX_ANGLE) | (state == FINAL_TX_ANGLE)) begin
      vector_x = {{4{tone_head[23]}}, tone_head[23:12]};
      vector_y = {{4{tone_head[11]}}, tone_head[11:0]};
    end else if ((state == FINAL_RX_PAIR) | (state == FINAL_TX_PAIR)) begin
      vector_x = PAIR_START;
    end

    // rotate by minus the residual, the ones' complement is close enough
    case (state)
      LINK_OFFSET:   angle_start = offset_next;
      TX_TERM,
      RX_TERM,
      TONE_TX,
      TONE_RX:       angle_start = {angle_difference, 4'd0};
      FINAL_RX_PAIR: angle_start = ~{{3{cordic_z[12]}}, cordic_z[12:0]};
      FINAL_TX_PAIR: angle_start = ~{cordic_z[15:13] + code_step, cordic_z[12:0]};
      default:       angle_start = 16'sd0;
    endcase
  end

  pac_cordic u_cordic (
    .clk        (clk),
    .scan_en    (scan_en),
    .load_vector(cordic_load_vector),
    .vector_x   (vector_x),
    .vector_y   (vector_y),
    .load_angle (cordic_load_angle),
    .angle      (angle_start),
    .iterate    (operation_busy),
    .rotate     (cordic_rotate),
    .step       (cycle[2:0] - 3'd1),
    .z          (cordic_z),
    .x_next     (x_next),
    .y_next     (y_next),
    .z_next     (z_next)
  );

  // angle difference for the term and tone rotations
  always_comb begin
    case (state)
      TX_TERM: begin
        minuend    = link_entries[0][12:1];
        subtrahend = first_iteration ? 12'd0 : rx_angle_entries[0][11:0];
      end
      RX_TERM: begin
        minuend    = link_entries[0][12:1];
        subtrahend = tx_angle_entries[0][11:0];
      end
      TONE_TX: begin
        minuend    = tx_angle_entries[0][11:0];
        subtrahend = reference;
      end
      default: begin
        minuend    = rx_angle_entries[0][11:0];
        subtrahend = reference;
      end
    endcase
    angle_difference = minuend - subtrahend;

    // tone 0 angles, replaced by the tone 3 minus tone 0 difference, or by 0 where either has no term
    slope_head = ((state == TONE_TX) | (delay_phase & delay_tx)) ? tx_slope_entries[0] : rx_slope_entries[0];
    case (tone)
      2'd0:    slope_tail = {!operation_skip, angle_difference};
      2'd3:    slope_tail = (!operation_skip & slope_head[12]) ? {1'b1, angle_difference - slope_head[11:0]} : 13'd0;
      default: slope_tail = slope_head;
    endcase
  end

  // phasor sums over a row or column, or over the tones of an element
  always_comb begin
    if (tone_phase) begin
      base_x = (tone == 2'd0) ? 14'sd0 : {{2{tone_head[23]}}, tone_head[23:12]};
      base_y = (tone == 2'd0) ? 14'sd0 : {{2{tone_head[11]}}, tone_head[11:0]};
      term_x = operation_skip ? 14'sd0 : 14'(x_next >>> 5);
      term_y = operation_skip ? 14'sd0 : 14'(y_next >>> 5);
    end else begin
      base_x = row_x;
      base_y = row_y;
      term_x = 14'(x_next >>> 3);
      term_y = 14'(y_next >>> 3);
    end
    sum_x = base_x + term_x;
    sum_y = base_y + term_y;
  end

  // ring controls
  always_comb begin
    if (state == LINK_ANGLE) begin
      link_shift = step_done;
      link_tail  = {z_next[15:4], link_used};
    end else begin
      link_shift = (term_phase | unit_phase) & (link_head != link_seek) & !(term_phase & diagonal);
      link_tail  = link_entries[0];
    end

    excluded_tail = ((tone != 2'd0) & excluded_entries[0]) | !data_used;

    tx_angle_shift = step_done & ((state == TX_UNIT) | (state == RX_TERM) | (state == TONE_TX));
    tx_angle_tail  = (state == TX_UNIT) ? {!operation_skip, operation_skip ? 12'd0 : z_next[15:4]} : tx_angle_entries[0];
    rx_angle_shift = step_done & ((state == RX_UNIT) | (state == TX_TERM) | (state == TONE_RX));
    rx_angle_tail  = (state == RX_UNIT) ? {!operation_skip, operation_skip ? 12'd0 : z_next[15:4]} : rx_angle_entries[0];

    tx_tone_shift  = step_done & (element != 3'd0) & ((state == TONE_TX) | (state == FINAL_TX_PAIR));
    rx_tone_shift  = step_done & (element != 3'd0) & ((state == TONE_RX) | (state == FINAL_TX_PAIR));
    tx_slope_shift = (step_done & (element != 3'd0) & (state == TONE_TX)) | ((state == DELAY_STORE) & delay_tx);
    rx_slope_shift = (step_done & (element != 3'd0) & (state == TONE_RX)) | ((state == DELAY_STORE) & !delay_tx);
    solution_shift = step_done & (state == FINAL_TX_PAIR);
  end

  pac_solver_ring #(.WIDTH(13), .DEPTH(LINKS)) u_link_ring (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .shift  (link_shift),
    .tail   (link_tail),
    .entries(link_entries)
  );

  // The solution, the excluded links and their count take no reset: the fabric copies them at
  // an hclk edge that a sample reset can meet, and a copy must be whole.
  pac_solver_ring #(.WIDTH(1), .DEPTH(LINKS), .RESETTABLE(1'b0)) u_excluded_ring (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .shift  (capture),
    .tail   (excluded_tail),
    .entries(excluded_entries)
  );

  pac_solver_ring #(.WIDTH(13), .DEPTH(ELEMENTS)) u_tx_angle_ring (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .shift  (tx_angle_shift),
    .tail   (tx_angle_tail),
    .entries(tx_angle_entries)
  );

  pac_solver_ring #(.WIDTH(13), .DEPTH(ELEMENTS)) u_rx_angle_ring (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .shift  (rx_angle_shift),
    .tail   (rx_angle_tail),
    .entries(rx_angle_entries)
  );

  pac_solver_ring #(.WIDTH(24), .DEPTH(ELEMENTS - 1)) u_tx_tone_ring (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .shift  (tx_tone_shift),
    .tail   ({sum_x[11:0], sum_y[11:0]}),
    .entries(tx_tone_entries)
  );

  pac_solver_ring #(.WIDTH(24), .DEPTH(ELEMENTS - 1)) u_rx_tone_ring (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .shift  (rx_tone_shift),
    .tail   ({sum_x[11:0], sum_y[11:0]}),
    .entries(rx_tone_entries)
  );

  pac_solver_ring #(.WIDTH(13), .DEPTH(ELEMENTS - 1)) u_tx_slope_ring (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .shift  (tx_slope_shift),
    .tail   (slope_tail),
    .entries(tx_slope_entries)
  );

  pac_solver_ring #(.WIDTH(13), .DEPTH(ELEMENTS - 1)) u_rx_slope_ring (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .shift  (rx_slope_shift),
    .tail   (slope_tail),
    .entries(rx_slope_entries)
  );

  pac_solver_ring #(
    .WIDTH      ($bits(element_cfg_t)),
    .DEPTH      (ELEMENTS),
    .RESET_VALUE(ELEMENT_CFG_RESET),
    .RESETTABLE (1'b0)
  ) u_solution_ring (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .shift  (solution_shift),
    .tail   (solution_next),
    .entries(solution_entries)
  );

  // lag sums of elements 1 to 7, receive sums turn with the column and transmit sums with the row
  always_comb begin
    pair_step   = ((state == LINK_REQUEST) & diagonal) | ((state == LINK_OFFSET) & (cycle == 4'd0));
    pair_loaded = (state == LINK_OFFSET) & (row != 3'd0) & (column != 3'd0);

    rx_lag_term = {{1'b0, link_lag} + {1'b0, ~first_column_lag} + 5'd1, 1'b1};
    tx_lag_term = {{1'b0, link_lag} + {1'b0, ~first_row_entries[0][4:1]} + 5'd1, 1'b1};

    rx_sum_next = rx_sum_entries[0];
    if ((tone == 2'd0) & (row == 3'd0)) begin
      rx_sum_next = 16'd0;
    end else if (pair_loaded & link_used & first_column_used) begin
      rx_sum_next = {rx_sum_entries[0][15:5] + {5'd0, rx_lag_term}, rx_sum_entries[0][4:0] + 5'd1};
    end

    if (column == 3'd0) begin
      tx_row_next = (tone == 2'd0) ? 16'd0 : tx_sum_entries[0];
    end else if (pair_loaded & link_used & first_row_entries[0][0]) begin
      tx_row_next = {tx_row_sum[15:5] + {5'd0, tx_lag_term}, tx_row_sum[4:0] + 5'd1};
    end else begin
      tx_row_next = tx_row_sum;
    end

    first_row_shift = pair_step & (column != 3'd0);
    first_row_tail  = (row == 3'd0) ? {link_lag, link_used} : first_row_entries[0];

    // the delay pass writes each part back in place of its sum
    if (delay_phase) begin
      rx_sum_shift = (state == DELAY_STORE) & !delay_tx;
      rx_sum_tail  = {part, rx_sum_entries[0][4:0]};
      tx_sum_shift = (state == DELAY_STORE) & delay_tx;
      tx_sum_tail  = {part, tx_sum_entries[0][4:0]};
    end else if ((state == LINK_REQUEST) | (state == LINK_OFFSET)) begin
      rx_sum_shift = pair_step & (column != 3'd0);
      rx_sum_tail  = rx_sum_next;
      tx_sum_shift = pair_step & (column == 3'd7) & (row != 3'd0);
      tx_sum_tail  = tx_row_next;
    end else begin
      rx_sum_shift = step_done & (state == FINAL_TX_PAIR) & (element != 3'd0);
      rx_sum_tail  = rx_sum_entries[0];
      tx_sum_shift = rx_sum_shift;
      tx_sum_tail  = tx_sum_entries[0];
    end

    sum_read = (direction_tx ? tx_sum_entries[0] : rx_sum_entries[0]) & {16{element != 3'd0}};
  end

  assign total_read = sum_read[15:5];
  assign links_read = sum_read[4:0];

  pac_solver_ring #(.WIDTH(16), .DEPTH(ELEMENTS - 1)) u_rx_sum_ring (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .shift  (rx_sum_shift),
    .tail   (rx_sum_tail),
    .entries(rx_sum_entries)
  );

  pac_solver_ring #(.WIDTH(16), .DEPTH(ELEMENTS - 1)) u_tx_sum_ring (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .shift  (tx_sum_shift),
    .tail   (tx_sum_tail),
    .entries(tx_sum_entries)
  );

  pac_solver_ring #(.WIDTH(5), .DEPTH(ELEMENTS - 1)) u_first_row_ring (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .shift  (first_row_shift),
    .tail   (first_row_tail),
    .entries(first_row_entries)
  );

  always_ff @(posedge clk) begin
    if (pair_step) begin
      tx_row_sum <= tx_row_next;
    end
  end

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_active
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        element_active[i] <= 1'b0;
      end else if (solve_start) begin
        element_active[i] <= 1'b0;
      end else if (capture & data_used & ((row == i) | (column == i))) begin
        element_active[i] <= 1'b1;
      end
    end
  end

  // element 0 has a part of 0 on a side where it has a used link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_zero_linked <= 1'b0;
      tx_zero_linked <= 1'b0;
    end else if (solve_start) begin
      rx_zero_linked <= 1'b0;
      tx_zero_linked <= 1'b0;
    end else if (capture & data_used) begin
      rx_zero_linked <= rx_zero_linked | (column == 3'd0);
      tx_zero_linked <= tx_zero_linked | (row == 3'd0);
    end
  end

  // delay parts from a restoring division and a shift-and-add slope product
  always_comb begin
    direction_tx = delay_phase ? delay_tx : (state == FINAL_TX_PAIR);
    part_max     = direction_tx ? tx_part_max : rx_part_max;
    part_missing = (element == 3'd0) ? !(direction_tx ? tx_zero_linked : rx_zero_linked) : (links_read == 5'd0);

    divisor        = {4'd0, links_read, 1'b0} << (4'd5 - cycle);
    slope_negative = (cycle == 4'd11);
    if (state == DELAY_DIVIDE) begin
      arithmetic_operand = ~{4'd0, divisor};
    end else if (slope_head[cycle]) begin
      arithmetic_operand = {{2{settings.slope[11]}}, settings.slope} ^ {14{slope_negative}};
    end else begin
      arithmetic_operand = 14'sd0;
    end
    arithmetic_sum = delay_work + arithmetic_operand + {13'd0, (state == DELAY_DIVIDE) | (slope_head[cycle] & slope_negative)};

    // quotient minus 16 is the mean, the work register holds the slope product over 2^12
    mean = (links_read == 5'd0) ? 5'd0 : {!delay_quotient[4], delay_quotient[3:0]};
    part = {{6{mean[4]}}, mean} + 11'(delay_work >>> 4) + {10'd0, delay_work[3]};

    gap = {part_max[10], part_max} - ((state == DELAY_STORE) ? {part[10], part} : {total_read[10], total_read});
    if (gap[11]) begin
      delay = 4'd0;
    end else if (gap[10:4] != 7'd0) begin
      delay = 4'd15;
    end else begin
      delay = gap[3:0];
    end
  end

  // solution of one element
  assign cos_half = 9'(x_next[13:5] + 9'd1);
  assign sin_half = 9'(y_next[13:5] + 9'd1);
  assign pair_cos = cos_half[8:1];
  assign pair_sin = sin_half[8:1];

  // The configuration in force comes from clk_smp banks beside the lanes, so its long wires end
  // at this register rather than in the solution arithmetic. The banks hold still through the
  // solve, and the element index holds for three states before each shift.
  always_ff @(posedge clk) begin
    current <= current_cfg[element];
  end

  // a side without an angle keeps its pair, and a side without a part its delay
  always_comb begin
    solution_next = current;
    if (element_active[element]) begin
      solution_next.lo_code = current.lo_code + code_step;
      if (!tx_pair_keep) begin
        solution_next.tx_sin = pair_sin;
        solution_next.tx_cos = pair_cos;
      end
      if (!rx_pair_keep) begin
        solution_next.rx_sin = rx_sin;
        solution_next.rx_cos = rx_cos;
      end
      if (!part_missing) begin
        solution_next.tx_delay = delay;
      end
      if (!rx_delay_keep) begin
        solution_next.rx_delay = rx_delay;
      end
    end
  end

  // state and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      tone       <= 2'd0;
      iteration  <= 3'd0;
      row        <= 3'd0;
      column     <= 3'd0;
      element    <= 3'd0;
      cycle      <= 4'd0;
      delay_tx   <= 1'b0;
      solve_done <= 1'b0;
    end else if (solve_start) begin
      state      <= LINK_REQUEST;
      tone       <= 2'd0;
      iteration  <= 3'd0;
      row        <= 3'd0;
      column     <= 3'd0;
      element    <= 3'd0;
      cycle      <= 4'd0;
      delay_tx   <= 1'b0;
      solve_done <= 1'b0;
    end else begin
      solve_done <= 1'b0;
      case (state)
        LINK_REQUEST: begin
          if (diagonal) begin
            column <= column + 3'd1;
            if (column == 3'd7) begin
              row <= row + 3'd1;
            end
            if ((row == 3'd7) & (column == 3'd7)) begin
              state <= TX_TERM;
            end
          end else begin
            state <= LINK_WAIT;
          end
        end
        LINK_WAIT: begin
          if (capture) begin
            state <= LINK_OFFSET;
            cycle <= 4'd0;
          end else begin
            cycle <= cycle + 4'd1;
          end
        end
        LINK_OFFSET: begin
          if (cycle == 4'd8) begin
            state <= LINK_ANGLE;
            cycle <= 4'd1;
          end else begin
            cycle <= cycle + 4'd1;
          end
        end
        LINK_ANGLE: begin
          if (step_done) begin
            state  <= LINK_REQUEST;
            cycle  <= 4'd0;
            column <= column + 3'd1;
            if (column == 3'd7) begin
              row <= row + 3'd1;
            end
          end else begin
            cycle <= cycle + 4'd1;
          end
        end
        DELAY_DIVIDE: begin
          if (cycle == 4'd5) begin
            state <= DELAY_MULTIPLY;
            cycle <= 4'd0;
          end else begin
            cycle <= cycle + 4'd1;
          end
        end
        DELAY_MULTIPLY: begin
          if (cycle == 4'd11) begin
            state <= DELAY_STORE;
            cycle <= 4'd0;
          end else begin
            cycle <= cycle + 4'd1;
          end
        end
        DELAY_STORE: begin
          element <= element + 3'd1;
          state   <= DELAY_DIVIDE;
          if (element == 3'd7) begin
            element  <= 3'd1;
            delay_tx <= 1'b1;
            if (delay_tx) begin
              element <= 3'd0;
              state   <= FINAL_RX_ANGLE;
            end
          end
        end
        default: begin
          if (step_done) begin
            cycle <= 4'd0;
          end else if (operation_busy | operation_start) begin
            cycle <= cycle + 4'd1;
          end

          // the transmit half walks rows and the receive half columns, each ending in its unit step
          if (step_done) begin
            case (state)
              TX_TERM: begin
                column <= column + 3'd1;
                if (column == 3'd7) begin
                  row   <= row + 3'd1;
                  state <= TX_UNIT;
                end
              end
              TX_UNIT: begin
                state <= (row == 3'd0) ? RX_TERM : TX_TERM;
              end
              RX_TERM: begin
                row <= row + 3'd1;
                if (row == 3'd7) begin
                  column <= column + 3'd1;
                  state  <= RX_UNIT;
                end
              end
              RX_UNIT: begin
                if (column != 3'd0) begin
                  state <= RX_TERM;
                end else if (last_iteration) begin
                  iteration <= 3'd0;
                  element   <= 3'd0;
                  state     <= TONE_TX;
                end else begin
                  iteration <= iteration + 3'd1;
                  state     <= TX_TERM;
                end
              end
              TONE_TX: begin
                element <= element + 3'd1;
                if (element == 3'd7) begin
                  state <= TONE_RX;
                end
              end
              TONE_RX: begin
                element <= element + 3'd1;
                if (element == 3'd7) begin
                  if (tone == 2'd3) begin
                    element <= 3'd1;
                    state   <= DELAY_DIVIDE;
                  end else begin
                    tone  <= tone + 2'd1;
                    state <= LINK_REQUEST;
                  end
                end
              end
              FINAL_RX_ANGLE: begin
                state <= FINAL_RX_PAIR;
              end
              FINAL_RX_PAIR: begin
                state <= FINAL_TX_ANGLE;
              end
              FINAL_TX_ANGLE: begin
                state <= FINAL_TX_PAIR;
              end
              FINAL_TX_PAIR: begin
                element <= element + 3'd1;
                state   <= FINAL_RX_ANGLE;
                if (element == 3'd7) begin
                  state      <= IDLE;
                  solve_done <= 1'b1;
                end
              end
              default: begin
                state <= IDLE;
              end
            endcase
          end
        end
      endcase
    end
  end

  // Each release bank lies beside its lane, and in the first clk_smp cycle of the load its
  // whole selection turns on this pulse, so every group of a bank has a register of its own.
  pac_register_copies #(
    .COPIES(2 * ELEMENTS)
  ) u_done_copies (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (solution_shift & (element == 3'd7) & !solve_start),
    .q    (lane_solve_done)
  );

  // result memory reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_read    <= 1'b0;
      mem_address <= 8'd0;
    end else begin
      mem_read <= (state == LINK_REQUEST) & !diagonal & !solve_start;
      if ((state == LINK_REQUEST) & !diagonal) begin
        mem_address <= {tone, row, column};
      end
    end
  end

  // link capture and ring walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_used         <= 1'b0;
      link_lag          <= 4'd0;
      first_column_lag  <= 4'd0;
      first_column_used <= 1'b0;
      link_head         <= 6'd0;
    end else if (solve_start) begin
      link_head <= 6'd0;
    end else begin
      if (capture) begin
        link_used <= data_used;
        link_lag  <= data_lag;
        if ((row != 3'd0) & (column == 3'd0)) begin
          first_column_lag  <= data_lag;
          first_column_used <= data_used;
        end
      end
      if (state == LINK_REQUEST) begin
        link_head <= 6'd0;
      end else if (link_shift & (state != LINK_ANGLE)) begin
        link_head <= (link_head == 6'(LINKS - 1)) ? 6'd0 : link_head + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (solve_start) begin
      excluded_total <= 6'd0;
    end else if (capture & (tone == 2'd3) & excluded_tail) begin
      excluded_total <= excluded_total + 6'd1;
    end
  end

  // delay arithmetic registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_work     <= 14'sd0;
      delay_quotient <= 5'd0;
      rx_part_max    <= 11'sd0;
      tx_part_max    <= 11'sd0;
      rx_delay       <= 4'd0;
      rx_delay_keep  <= 1'b0;
    end else if (solve_start) begin
      rx_part_max <= 11'sd0;
      tx_part_max <= 11'sd0;
    end else begin
      case (state)
        DELAY_DIVIDE: begin
          if (cycle == 4'd0) begin
            delay_work     <= {3'd0, total_read};
            delay_quotient <= 5'd0;
          end else begin
            delay_quotient <= {delay_quotient[3:0], !arithmetic_sum[13]};
            if (cycle == 4'd5) begin
              delay_work <= 14'sd0;
            end else if (!arithmetic_sum[13]) begin
              delay_work <= arithmetic_sum;
            end
          end
        end
        DELAY_MULTIPLY: begin
          delay_work <= arithmetic_sum >>> 1;
        end
        DELAY_STORE: begin
          if (element_active[element] & !part_missing & gap[11]) begin
            if (delay_tx) begin
              tx_part_max <= part;
            end else begin
              rx_part_max <= part;
            end
          end
        end
        FINAL_RX_PAIR: begin
          rx_delay      <= delay;
          rx_delay_keep <= part_missing;
        end
        default: begin
        end
      endcase
    end
  end

  // row and column sums, reference angle and the receive pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_x           <= 14'sd0;
      row_y           <= 14'sd0;
      reference       <= 12'd0;
      reference_valid <= 1'b0;
      rx_zero_seen    <= 1'b0;
      tx_zero_seen    <= 1'b0;
      code_step       <= 3'd0;
      rx_cos          <= 8'd0;
      rx_sin          <= 8'd0;
      rx_pair_keep    <= 1'b0;
      tx_pair_keep    <= 1'b0;
    end else if (solve_start) begin
      row_x        <= 14'sd0;
      row_y        <= 14'sd0;
      rx_zero_seen <= 1'b0;
      tx_zero_seen <= 1'b0;
    end else begin
      if (term_phase & step_done & operation_busy) begin
        row_x <= sum_x;
        row_y <= sum_y;
      end
      if (unit_phase & step_done) begin
        row_x <= 14'sd0;
        row_y <= 14'sd0;
      end

      // element 0's angle in the tone is the reference, and only a valid one gives terms
      if ((state == TONE_TX) & (element == 3'd0)) begin
        reference       <= tx_angle_entries[0][11:0];
        reference_valid <= tx_angle_entries[0][12];
        tx_zero_seen    <= tx_zero_seen | tx_angle_entries[0][12];
      end
      if ((state == TONE_RX) & (element == 3'd0)) begin
        reference       <= rx_angle_entries[0][11:0];
        reference_valid <= rx_angle_entries[0][12];
        rx_zero_seen    <= rx_zero_seen | rx_angle_entries[0][12];
      end

      if ((state == FINAL_RX_ANGLE) & step_done) begin
        code_step    <= operation_skip ? 3'd0 : z_next[15:13] + {2'd0, z_next[12]};
        rx_pair_keep <= angle_missing;
      end
      if ((state == FINAL_RX_PAIR) & step_done) begin
        rx_cos <= pair_cos;
        rx_sin <= pair_sin;
      end
      if ((state == FINAL_TX_ANGLE) & step_done) begin
        tx_pair_keep <= angle_missing;
      end
    end
  end

  // the solution is complete at solve_done and holds until the next solve_start
  assert property (@(posedge clk) !solve_done || (state == IDLE));
  assert property (@(posedge clk) !((state == IDLE) && solution_shift));
  assert property (@(posedge clk) disable iff (!rst_n) lane_solve_done == {2 * ELEMENTS{solve_done}});
  assert property (@(posedge clk) !solution_shift || current == current_cfg[element]);

  // every read is captured two cycles later before the next one is issued
  assert property (@(posedge clk) !mem_read || ((state == LINK_WAIT) && (cycle == 4'd0)));

  // outputs
  assign solution_cfg   = solution_entries;
  assign excluded_count = {2'd0, excluded_total};

  always_comb begin
    for (int t = 0; t < ELEMENTS; t++) begin
      for (int r = 0; r < ELEMENTS; r++) begin
        if (t == r) begin
          excluded_links[ELEMENTS * t + r] = 1'b0;
        end else if (r < t) begin
          excluded_links[ELEMENTS * t + r] = excluded_entries[(ELEMENTS - 1) * t + r];
        end else begin
          excluded_links[ELEMENTS * t + r] = excluded_entries[(ELEMENTS - 1) * t + r - 1];
        end
      end
    end
  end

endmodule
