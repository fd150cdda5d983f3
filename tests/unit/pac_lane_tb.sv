module pac_lane_tb;
  import pac_pkg::*;

  localparam int CYCLES     = 40000;
  localparam int MAX_FRAMES = 4000;
  localparam int RESET_AT   = 26000;

  logic clk;
  logic rst_n;

  logic        frame_marker;
  logic        frame_tx;
  logic [7:0]  lane_release_early;
  logic [7:0]  lane_release_early_tx;
  logic [7:0]  lane_release;
  logic [7:0]  lane_release_tx;
  logic        release_frame;

  logic [79:0] rx_in_i;
  logic [79:0] rx_in_q;
  logic [7:0]  rx_in_valid;
  logic [79:0] tx_in_i;
  logic [79:0] tx_in_q;
  logic [7:0]  tx_in_valid;
  logic [79:0] rx_out_i;
  logic [79:0] rx_out_q;
  logic [7:0]  rx_out_valid;
  logic [79:0] tx_out_i;
  logic [79:0] tx_out_q;
  logic [7:0]  tx_out_valid;

  element_cfg_t [ELEMENTS-1:0] cfg;
  logic [ELEMENTS-1:0][20:0]   capture_word;

  logic       probe_override;
  logic [7:0] probe_valid;
  logic [9:0] probe_i;
  logic [9:0] probe_q;

  pac_marker u_marker (
    .clk                  (clk),
    .rst_n                (rst_n),
    .frame_marker         (frame_marker),
    .frame_tx             (frame_tx),
    .lane_release_early   (lane_release_early),
    .lane_release_early_tx(lane_release_early_tx),
    .lane_release         (lane_release),
    .lane_release_tx      (lane_release_tx),
    .release_frame        (release_frame)
  );

  for (genvar element = 0; element < ELEMENTS; element++) begin : g_lane
    pac_lane u_lane (
      .clk           (clk),
      .rst_n           (rst_n),
      .test_mode       (1'b0),
      .scan_en         (1'b0),
      .rx_in_i       (rx_in_i[10*element +: 10]),
      .rx_in_q       (rx_in_q[10*element +: 10]),
      .rx_in_valid   (rx_in_valid[element]),
      .tx_in_i       (tx_in_i[10*element +: 10]),
      .tx_in_q       (tx_in_q[10*element +: 10]),
      .tx_in_valid   (tx_in_valid[element]),
      .release_early   (lane_release_early[element]),
      .release_early_tx(lane_release_early_tx[element]),
      .release_frame   (lane_release[element]),
      .release_tx      (lane_release_tx[element]),
      .cfg           (cfg[element]),
      .cfg_rx_bypass (cfg[element].rx_delay == 4'd0),
      .cfg_tx_bypass (cfg[element].tx_delay == 4'd0),
      .probe_override(probe_override),
      .probe_valid   (probe_valid[element]),
      .probe_i       (probe_i),
      .probe_q       (probe_q),
      .rx_out_i      (rx_out_i[10*element +: 10]),
      .rx_out_q      (rx_out_q[10*element +: 10]),
      .rx_out_valid  (rx_out_valid[element]),
      .tx_out_i      (tx_out_i[10*element +: 10]),
      .tx_out_q      (tx_out_q[10*element +: 10]),
      .tx_out_valid  (tx_out_valid[element]),
      .capture_word  (capture_word[element])
    );
  end

  // stimulus history, indexed by port cycle
  logic [20:0] rx_history    [CYCLES][ELEMENTS];
  logic [20:0] tx_history    [CYCLES][ELEMENTS];
  logic        probe_history [CYCLES];
  logic [20:0] probe_word    [CYCLES][ELEMENTS];

  // frames in order of their release edge; frame 0 is the state after reset
  int          frame_count;
  int          frame_release  [MAX_FRAMES];
  bit          frame_transmit [MAX_FRAMES];
  bit          frame_reset    [MAX_FRAMES];
  logic [3:0]  frame_delay    [MAX_FRAMES][ELEMENTS];
  logic [7:0]  frame_cos      [MAX_FRAMES][ELEMENTS];
  logic [7:0]  frame_sin      [MAX_FRAMES][ELEMENTS];

  int cycle;
  int errors;
  int rotations_checked;
  int saturations_checked;
  int stale_slots_checked;
  int direction_changes_full;
  int first_samples [2][3];

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [9:0] saturate(int value);
    if (value > 511) begin
      return 10'h1ff;
    end
    if (value < -512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

  function automatic logic [20:0] rotate(logic [20:0] word, logic [7:0] cosine, logic [7:0] sine);
    int i;
    int q;
    int c;
    int s;
    int real_part;
    int imag_part;
    i = $signed(word[9:0]);
    q = $signed(word[19:10]);
    c = $signed(cosine);
    s = $signed(sine);
    real_part = (i * c - q * s + 64) >>> 7;
    imag_part = (i * s + q * c + 64) >>> 7;
    return {1'b1, saturate(imag_part), saturate(real_part)};
  endfunction

  function automatic bit saturated(logic [20:0] word, logic [7:0] cosine, logic [7:0] sine);
    int i;
    int q;
    int c;
    int s;
    int real_part;
    int imag_part;
    i = $signed(word[9:0]);
    q = $signed(word[19:10]);
    c = $signed(cosine);
    s = $signed(sine);
    real_part = (i * c - q * s + 64) >>> 7;
    imag_part = (i * s + q * c + 64) >>> 7;
    return real_part > 511 || real_part < -512 || imag_part > 511 || imag_part < -512;
  endfunction

  function automatic int frame_at(int t);
    for (int f = frame_count - 1; f >= 0; f--) begin
      if (frame_release[f] < t) begin
        return f;
      end
    end
    return 0;
  endfunction

  function automatic logic [20:0] history(bit transmit, int c, int element);
    if (c < 0) begin
      return '0;
    end
    return transmit ? tx_history[c][element] : rx_history[c][element];
  endfunction

  // expected word on the port of the direction in force; status 0 checked, 1 invalid, 2 free
  task automatic expected_word(input int t, input int element, output bit transmit, output int status,
                               output logic [20:0] word);
    int f;
    int g;
    int delay;
    int c;
    int h;
    logic [20:0] sample;

    f        = frame_at(t);
    transmit = frame_transmit[f];
    delay    = frame_delay[f][element];
    c        = t - 6 - delay;
    g        = f;
    status   = 0;
    word     = '0;

    while (c < frame_release[g] - 1) begin
      if (g == 0 || frame_reset[g] || frame_transmit[g] != frame_transmit[g-1]) begin
        status = 1;
        if (g > 0 && !frame_reset[g]) begin
          sample = history(frame_transmit[g-1], c, element);
          if (sample[20]) begin
            stale_slots_checked++;
          end
        end
        break;
      end
      if (frame_delay[g][element] != frame_delay[g-1][element]) begin
        status = 2;
        break;
      end
      g--;
    end

    if (status == 0) begin
      sample = history(transmit, c, element);
      if (sample[20]) begin
        h    = frame_at(c + 2 + delay);
        word = rotate(sample, frame_cos[h][element], frame_sin[h][element]);
        rotations_checked++;
        if (saturated(sample, frame_cos[h][element], frame_sin[h][element])) begin
          saturations_checked++;
        end
        if (c == frame_release[f] - 1 && f > 0) begin
          if (delay == 0) begin
            first_samples[transmit][0]++;
          end else if (delay == 1) begin
            first_samples[transmit][1]++;
          end else if (delay == 15) begin
            first_samples[transmit][2]++;
          end
        end
      end
    end
  endtask

  task automatic compare(input string port, input int element, input logic valid, input logic [9:0] i,
                         input logic [9:0] q, input logic [20:0] word);
    if (valid !== word[20] || i !== word[9:0] || q !== word[19:10]) begin
      errors++;
      if (errors <= 20) begin
        $display("cycle %0d element %0d %s: got valid %0b i %0d q %0d, expected valid %0b i %0d q %0d",
                 cycle, element, port, valid, $signed(i), $signed(q), word[20], $signed(word[9:0]),
                 $signed(word[19:10]));
      end
    end
  endtask

  task automatic check_outputs(input int t);
    bit          transmit;
    int          status;
    logic [20:0] word;
    logic [20:0] rx_expected;
    logic [20:0] tx_expected;

    for (int element = 0; element < ELEMENTS; element++) begin
      expected_word(t, element, transmit, status, word);
      rx_expected = '0;
      tx_expected = '0;
      if (transmit) begin
        tx_expected = word;
      end else begin
        rx_expected = word;
      end

      if (status != 2 || transmit) begin
        compare("rx_out", element, rx_out_valid[element], rx_out_i[10*element +: 10],
                rx_out_q[10*element +: 10], rx_expected);
      end

      if (t > 0 && probe_history[t-1]) begin
        compare("tx_out probe", element, tx_out_valid[element], tx_out_i[10*element +: 10],
                tx_out_q[10*element +: 10], probe_word[t-1][element]);
      end else if (status != 2 || !transmit) begin
        compare("tx_out", element, tx_out_valid[element], tx_out_i[10*element +: 10],
                tx_out_q[10*element +: 10], tx_expected);
      end

      if (t > 0 && capture_word[element] !== rx_history[t-1][element]) begin
        errors++;
        if (errors <= 20) begin
          $display("cycle %0d element %0d: capture word %h, expected %h", t, element,
                   capture_word[element], rx_history[t-1][element]);
        end
      end
    end
  endtask

  function automatic logic [9:0] random_sample();
    int pick;
    pick = $urandom_range(0, 19);
    if (pick == 0) begin
      return 10'h200;
    end
    if (pick == 1) begin
      return 10'h1ff;
    end
    return 10'($urandom);
  endfunction

  function automatic logic [7:0] random_coefficient();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) begin
      return 8'h80;
    end
    if (pick == 1) begin
      return 8'h7f;
    end
    if (pick == 2) begin
      return 8'h00;
    end
    return 8'($urandom);
  endfunction

  function automatic logic [3:0] random_delay();
    case ($urandom_range(0, 3))
      0: return 4'd0;
      1: return 4'd1;
      2: return 4'd15;
      default: return 4'($urandom);
    endcase
  endfunction

  task automatic new_frame(input int release_cycle, input bit transmit);
    int  f;
    bit  keep;
    f    = frame_count;
    keep = ($urandom_range(0, 3) == 0);
    frame_release[f]  = release_cycle;
    frame_transmit[f] = keep ? frame_transmit[f-1] : transmit;
    frame_reset[f]    = 1'b0;
    for (int element = 0; element < ELEMENTS; element++) begin
      frame_delay[f][element] = keep ? frame_delay[f-1][element] : random_delay();
      frame_cos[f][element]   = random_coefficient();
      frame_sin[f][element]   = random_coefficient();
    end
    frame_count++;
  endtask

  task automatic reset_frame(input int release_cycle);
    int f;
    f = frame_count;
    frame_release[f]  = release_cycle;
    frame_transmit[f] = 1'b0;
    frame_reset[f]    = 1'b1;
    for (int element = 0; element < ELEMENTS; element++) begin
      frame_delay[f][element] = 4'd0;
      frame_cos[f][element]   = 8'd127;
      frame_sin[f][element]   = 8'd0;
    end
    frame_count++;
  endtask

  int  next_marker;
  int  traffic;
  int  probe_until;
  int  frame_of_release;
  bit  full_traffic;
  bit  in_reset;
  int  settle_until;

  initial begin
    clk            = 1'b0;
    rst_n          = 1'b1;
    cycle          = -4;
    errors         = 0;
    frame_marker   = 1'b0;
    frame_tx       = 1'b0;
    rx_in_i        = '0;
    rx_in_q        = '0;
    rx_in_valid    = '0;
    tx_in_i        = '0;
    tx_in_q        = '0;
    tx_in_valid    = '0;
    cfg            = '0;
    probe_override = 1'b0;
    probe_valid    = '0;
    probe_i        = '0;
    probe_q        = '0;
    probe_until    = -100;
    in_reset       = 1'b0;
    settle_until   = -100;
    next_marker    = 20;
    frame_count    = 0;
    reset_frame(-100);

    // an edge on rst_n, so the asynchronous reset acts in a two-state simulator too
    #1;
    rst_n = 1'b0;
    repeat (1) @(negedge clk);
    rst_n = 1'b1;

    while (cycle < CYCLES - 1) begin
      @(negedge clk);

      // outputs of this cycle
      if (in_reset) begin
        if (rx_out_valid !== '0 || tx_out_valid !== '0 || rx_out_i !== '0 || rx_out_q !== '0 ||
            tx_out_i !== '0 || tx_out_q !== '0 || capture_word !== '0) begin
          errors++;
          $display("cycle %0d: outputs not cleared in reset", cycle);
        end
      end else if (cycle >= 0) begin
        check_outputs(cycle);
      end

      // reset in mid-traffic
      if (cycle == RESET_AT) begin
        rst_n    = 1'b0;
        in_reset = 1'b1;
        #1;
        if (rx_out_valid !== '0 || tx_out_valid !== '0 || tx_out_i !== '0 || rx_out_i !== '0) begin
          errors++;
          $display("cycle %0d: reset did not clear the outputs at once", cycle);
        end
      end
      if (cycle == RESET_AT + 5) begin
        rst_n    = 1'b1;
        in_reset = 1'b0;
        reset_frame(cycle);
        settle_until = cycle + 2;
        next_marker = cycle + 10;
      end

      // marker and frame direction
      frame_marker = 1'b0;
      frame_tx     = 1'($urandom);
      if (cycle == next_marker && !in_reset && cycle < RESET_AT - 6) begin
        frame_marker = 1'b1;
        new_frame(cycle + 3, frame_tx);
        frame_tx = frame_transmit[frame_count - 1];
        if (full_traffic && frame_transmit[frame_count - 1] != frame_transmit[frame_count - 2]) begin
          direction_changes_full++;
        end
        if ($urandom_range(0, 19) == 0) begin
          next_marker = cycle + $urandom_range(1, 2);
        end else begin
          next_marker = cycle + $urandom_range(5, 45);
        end
      end

      // configuration: the frame's own in its release cycle, anything otherwise
      frame_of_release = -1;
      for (int f = frame_count - 1; f > 0 && f > frame_count - 4; f--) begin
        if (frame_release[f] == cycle && !frame_reset[f]) begin
          frame_of_release = f;
        end
      end
      for (int element = 0; element < ELEMENTS; element++) begin
        if (frame_of_release >= 0) begin
          cfg[element].rx_delay = frame_delay[frame_of_release][element];
          cfg[element].tx_delay = frame_delay[frame_of_release][element];
          cfg[element].rx_cos   = frame_cos[frame_of_release][element];
          cfg[element].tx_cos   = frame_cos[frame_of_release][element];
          cfg[element].rx_sin   = frame_sin[frame_of_release][element];
          cfg[element].tx_sin   = frame_sin[frame_of_release][element];
          cfg[element].lo_code  = 3'($urandom);
          // the other direction's fields hold something else
          if (frame_transmit[frame_of_release]) begin
            cfg[element].rx_delay = 4'($urandom);
            cfg[element].rx_cos   = 8'($urandom);
            cfg[element].rx_sin   = 8'($urandom);
          end else begin
            cfg[element].tx_delay = 4'($urandom);
            cfg[element].tx_cos   = 8'($urandom);
            cfg[element].tx_sin   = 8'($urandom);
          end
        end else begin
          cfg[element] = element_cfg_t'(43'({$urandom, $urandom}));
        end
      end

      // samples: full, thinned and sparse traffic in turn
      traffic      = (cycle / 1500) % 3;
      full_traffic = (traffic == 0);
      for (int element = 0; element < ELEMENTS; element++) begin
        rx_in_i[10*element +: 10] = random_sample();
        rx_in_q[10*element +: 10] = random_sample();
        tx_in_i[10*element +: 10] = random_sample();
        tx_in_q[10*element +: 10] = random_sample();
        rx_in_valid[element] = (traffic == 0) || ($urandom_range(0, 99) < ((traffic == 1) ? 75 : 20));
        tx_in_valid[element] = (traffic == 0) || ($urandom_range(0, 99) < ((traffic == 1) ? 75 : 20));
        if (in_reset || cycle < 0) begin
          rx_in_valid[element] = 1'b0;
          tx_in_valid[element] = 1'b0;
        end
        // the lane's own reset synchronizer holds it for two cycles after rst_n rises
        if (cycle < settle_until) begin
          rx_in_i[10*element +: 10] = '0;
          rx_in_q[10*element +: 10] = '0;
          rx_in_valid[element]      = 1'b0;
          tx_in_valid[element]      = 1'b0;
        end
      end

      // probe bursts
      if (cycle % 3000 == 1000) begin
        probe_until = cycle + 150;
      end
      probe_override = (cycle <= probe_until);
      probe_i        = random_sample();
      probe_q        = random_sample();
      probe_valid    = 8'($urandom);

      if (cycle >= 0) begin
        probe_history[cycle] = probe_override && !in_reset;
        for (int element = 0; element < ELEMENTS; element++) begin
          rx_history[cycle][element] = {rx_in_valid[element], rx_in_q[10*element +: 10], rx_in_i[10*element +: 10]};
          tx_history[cycle][element] = {tx_in_valid[element], tx_in_q[10*element +: 10], tx_in_i[10*element +: 10]};
          probe_word[cycle][element] = probe_valid[element] ? {1'b1, probe_q, probe_i} : 21'd0;
        end
      end
    end

    $display("frames %0d, rotations checked %0d, saturated %0d, stale slots checked %0d, direction changes at full traffic %0d",
             frame_count, rotations_checked, saturations_checked, stale_slots_checked, direction_changes_full);
    $display("first samples across a release (rx D=0,1,15 / tx D=0,1,15): %0d %0d %0d / %0d %0d %0d",
             first_samples[0][0], first_samples[0][1], first_samples[0][2],
             first_samples[1][0], first_samples[1][1], first_samples[1][2]);

    for (int direction = 0; direction < 2; direction++) begin
      for (int delay_class = 0; delay_class < 3; delay_class++) begin
        if (first_samples[direction][delay_class] < 20) begin
          errors++;
          $display("too few first-sample checks for direction %0d delay class %0d", direction, delay_class);
        end
      end
    end
    if (rotations_checked < 1000 || saturations_checked < 20 || stale_slots_checked < 500 ||
        direction_changes_full < 20) begin
      errors++;
      $display("coverage too low");
    end

    if (errors == 0) begin
      $display("UNIT PASS pac_lane");
    end else begin
      $display("UNIT FAIL pac_lane: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
