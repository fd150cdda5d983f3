`timescale 1ns / 1ps

// Calibration engine with a synthetic loopback: the probe on tx_out reaches every rx_in
// after a known delay and gain, with a little noise. Results, capture words, probe samples,
// status and round timing are checked against the interface specification's formulas.
// +divider drives the engine from pac_clocks instead of bench-made coincident clocks.
module pac_engine_tb;
  import pac_pkg::*;

  parameter int LAG_LANES = 8;

  localparam int SAMPLES      = 512;
  localparam int ROUNDS       = 32;
  localparam int HISTORY      = 1 << 20;
  localparam int ROUND_BUDGET = 4800;

  // clocks and resets
  logic       bench_smp;
  logic       bench_smp2;
  logic       bench_smp4;
  logic [1:0] divider;
  logic       rst_smp_n;
  logic       use_divider;
  int         cycle;

  logic clocks_smp;
  logic clocks_smp2;
  logic clocks_smp4;
  logic clocks_hclk;
  logic clocks_lo;
  logic clocks_rst;
  logic clocks_rst2;
  logic clocks_rst4;

  logic clk_smp;
  logic clk_smp2;
  logic clk_smp4;
  logic rst_n;
  logic rst2_n;
  logic rst4_n;

  // engine ports
  logic                        cmd_start;
  settings_t                   settings;
  logic                        release_frame;
  logic [ELEMENTS-1:0][20:0]   capture_word;
  logic                        probe_override;
  logic [ELEMENTS-1:0]         probe_valid;
  logic [9:0]                  probe_i;
  logic [9:0]                  probe_q;
  element_cfg_t [ELEMENTS-1:0] current_cfg;
  logic                        apply_block;
  logic [ELEMENTS-1:0]         element_apply_block;
  logic                        solution_load;
  element_cfg_t [ELEMENTS-1:0] solution_cfg;
  logic [63:0]                 excluded_links;
  logic [7:0]                  excluded_count;
  engine_status_t              status;
  logic                        cap_req;
  logic [2:0]                  cap_buffer;
  logic [7:0]                  cap_word;
  logic                        cap_done;
  logic                        cap_error;
  logic [47:0]                 cap_data;
  logic                        res_req;
  logic [7:0]                  res_address;
  logic                        res_done;
  logic                        res_error;
  logic [63:0]                 res_data;

  // lane stand-ins: tx_out port register and rx input register
  logic [ELEMENTS-1:0]       tx_valid;
  logic [ELEMENTS-1:0][9:0]  tx_i;
  logic [ELEMENTS-1:0][9:0]  tx_q;
  logic [ELEMENTS-1:0]       rx_valid;
  logic [ELEMENTS-1:0][9:0]  rx_i;
  logic [ELEMENTS-1:0][9:0]  rx_q;

  // channel and run settings
  int offset;
  int lag_base;
  int seed;
  int tones [4];
  int delay [ELEMENTS];
  int gain_real [ELEMENTS];
  int gain_imag [ELEMENTS];
  int noise_state;

  // observations
  int          history_i [HISTORY];
  int          history_q [HISTORY];
  bit          history_valid [HISTORY];
  int          release_cycle;
  int          round_number;
  int          probe_start [ROUNDS];
  int          valid_count [ROUNDS];
  int          meas_done_cycle;
  bit          previous_valid;
  int          captured [ELEMENTS][SAMPLES];
  bit          clip_seen;
  logic [63:0] expected [256];
  bit          edge_expected;
  int          table_cos [16];
  int          table_sin [16];
  bit          symbol_a [SAMPLES + 128];
  bit          symbol_b [SAMPLES + 128];
  int          errors;
  int          longest_round;

  initial begin
    use_divider = $test$plusargs("divider");
    for (int k = 0; k < 16; k++) begin
      table_cos[k] = int'($floor(127.0 * $cos(2.0 * 3.14159265358979 * k / 16.0) + 0.5));
      table_sin[k] = int'($floor(127.0 * $sin(2.0 * 3.14159265358979 * k / 16.0) + 0.5));
    end
  end

  // coincident clocks made by the bench; clk_smp2 and clk_smp4 rise where the counter leaves 00
  initial begin
    bench_smp  = 1'b0;
    bench_smp2 = 1'b0;
    bench_smp4 = 1'b0;
    divider    = 2'b00;
    cycle      = 0;
    forever begin
      #2.5;
      cycle = cycle + 1;
      if (!rst_smp_n) begin
        divider = 2'b00;
      end else begin
        divider = divider - 2'd1;
      end
      bench_smp  = 1'b1;
      bench_smp2 = divider[0];
      bench_smp4 = divider[1];
      #2.5;
      bench_smp = 1'b0;
    end
  end

  pac_clocks u_clocks (
    .clk_smp        (bench_smp),
    .hclk           (1'b0),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .rst_smp_n      (rst_smp_n),
    .clk_smp_root   (clocks_smp),
    .clk_smp2_root  (clocks_smp2),
    .clk_smp4_root  (clocks_smp4),
    .hclk_root      (clocks_hclk),
    .lo_clk         (clocks_lo),
    .rst_smp_sync_n (clocks_rst),
    .rst_smp2_sync_n(clocks_rst2),
    .rst_smp4_sync_n(clocks_rst4)
  );

  assign clk_smp  = use_divider ? clocks_smp : bench_smp;
  assign clk_smp2 = use_divider ? clocks_smp2 : bench_smp2;
  assign clk_smp4 = use_divider ? clocks_smp4 : bench_smp4;
  assign rst_n    = use_divider ? clocks_rst : rst_smp_n;
  assign rst2_n   = use_divider ? clocks_rst2 : rst_smp_n;
  assign rst4_n   = use_divider ? clocks_rst4 : rst_smp_n;

  pac_engine #(
    .LAG_LANES(LAG_LANES)
  ) dut (
    .clk_smp       (clk_smp),
    .clk_smp2      (clk_smp2),
    .clk_smp4      (clk_smp4),
    .rst_smp_n     (rst_n),
    .rst_smp2_n    (rst2_n),
    .rst_smp4_n    (rst4_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .cmd_start     (cmd_start),
    .settings      (settings),
    .release_frame (release_frame),
    .capture_word  (capture_word),
    .probe_override(probe_override),
    .probe_valid   (probe_valid),
    .probe_i       (probe_i),
    .probe_q       (probe_q),
    .current_cfg   (current_cfg),
    .apply_block   (apply_block),
    .element_apply_block(element_apply_block),
    .solution_load (solution_load),
    .solution_cfg  (solution_cfg),
    .excluded_links(excluded_links),
    .excluded_count(excluded_count),
    .status        (status),
    .cap_req       (cap_req),
    .cap_buffer    (cap_buffer),
    .cap_word      (cap_word),
    .cap_done      (cap_done),
    .cap_error     (cap_error),
    .cap_data      (cap_data),
    .res_req       (res_req),
    .res_address   (res_address),
    .res_done      (res_done),
    .res_error     (res_error),
    .res_data      (res_data)
  );

  assign current_cfg = '0;

  // port registers of the lanes
  always @(posedge clk_smp) begin
    for (int e = 0; e < ELEMENTS; e++) begin
      tx_valid[e]     <= probe_override && probe_valid[e];
      tx_i[e]         <= (probe_override && probe_valid[e]) ? probe_i : 10'd0;
      tx_q[e]         <= (probe_override && probe_valid[e]) ? probe_q : 10'd0;
      capture_word[e] <= {rx_valid[e], rx_q[e], rx_i[e]};
    end
  end

  function automatic int signed10(input logic [9:0] value);
    return int'($signed(value));
  endfunction

  function automatic int saturate10(input int value);
    if (value > 511) begin
      return 511;
    end
    if (value < -512) begin
      return -512;
    end
    return value;
  endfunction

  function automatic int noise();
    noise_state = noise_state * 1103515245 + 12345;
    return ((noise_state >>> 16) & 15) - 8;
  endfunction

  function automatic int absolute(input longint value);
    return int'(value < 0 ? -value : value);
  endfunction

  // PRBS15 x^15 + x^14 + 1 from the seed, two steps a symbol, a first
  task automatic make_symbols();
    int state;
    state = (seed == 0) ? 1 : seed;
    for (int j = 0; j < SAMPLES + 128; j++) begin
      int bit_value;
      bit_value   = ((state >> 14) ^ (state >> 13)) & 1;
      state       = ((state << 1) | bit_value) & 32'h7fff;
      symbol_a[j] = bit_value[0];
      bit_value   = ((state >> 14) ^ (state >> 13)) & 1;
      state       = ((state << 1) | bit_value) & 32'h7fff;
      symbol_b[j] = bit_value[0];
    end
  endtask

  function automatic int tone_index(input int tone, input int j);
    return ((tone * j) & 32'hffff) >> 12;
  endfunction

  // loopback channel, probe checks and capture record, half a cycle after each edge
  always @(negedge bench_smp) begin
    int any_valid;
    int sum_i;
    int sum_q;
    any_valid = 0;
    sum_i     = 0;
    sum_q     = 0;
    for (int e = 0; e < ELEMENTS; e++) begin
      any_valid = any_valid | int'(tx_valid[e]);
      sum_i     = sum_i + signed10(tx_i[e]);
      sum_q     = sum_q + signed10(tx_q[e]);
    end
    history_i[cycle % HISTORY]     = sum_i;
    history_q[cycle % HISTORY]     = sum_q;
    history_valid[cycle % HISTORY] = any_valid != 0;

    if (status.running && round_number < ROUNDS) begin
      int transmitter;
      int tone;
      transmitter = round_number % 8;
      tone        = tones[round_number / 8];
      for (int e = 0; e < ELEMENTS; e++) begin
        if (e != transmitter && tx_valid[e]) begin
          $display("ERROR tx_out_valid of element %0d high in round %0d", e, round_number);
          errors++;
        end
      end
      if (tx_valid[transmitter] && !previous_valid) begin
        probe_start[round_number] = cycle;
      end
      if (tx_valid[transmitter]) begin
        int j;
        int index;
        int a;
        int b;
        j     = cycle - probe_start[round_number];
        index = tone_index(tone, j);
        a     = symbol_a[j % (SAMPLES + 128)] ? -1 : 1;
        b     = symbol_b[j % (SAMPLES + 128)] ? -1 : 1;
        valid_count[round_number]++;
        if (signed10(tx_i[transmitter]) != 2 * (a * table_cos[index] - b * table_sin[index]) ||
            signed10(tx_q[transmitter]) != 2 * (a * table_sin[index] + b * table_cos[index])) begin
          $display("ERROR probe sample %0d of round %0d: %0d %0d", j, round_number,
                   signed10(tx_i[transmitter]), signed10(tx_q[transmitter]));
          errors++;
        end
      end
      if (!tx_valid[transmitter] && previous_valid) begin
        round_number++;
      end
      previous_valid = tx_valid[transmitter];
    end

    for (int r = 0; r < ELEMENTS; r++) begin
      int source;
      int value_i;
      int value_q;
      source  = (cycle - delay[r]) % HISTORY;
      if (source < 0) begin
        source = 0;
      end
      value_i = (history_i[source] * gain_real[r] - history_q[source] * gain_imag[r]) >>> 7;
      value_q = (history_i[source] * gain_imag[r] + history_q[source] * gain_real[r]) >>> 7;
      if (gain_real[r] != 0 || gain_imag[r] != 0) begin
        value_i = saturate10(value_i + noise());
        value_q = saturate10(value_q + noise());
      end
      rx_i[r]     = 10'(value_i);
      rx_q[r]     = 10'(value_q);
      rx_valid[r] = history_valid[source];
    end

    if (status.running && probe_start[round_number % ROUNDS] > 0) begin
      int n;
      n = cycle - probe_start[round_number % ROUNDS] - offset;
      if (n >= 0 && n < SAMPLES) begin
        for (int r = 0; r < ELEMENTS; r++) begin
          captured[r][n] = {rx_valid[r], rx_q[r], rx_i[r]};
          if (rx_i[r] == 10'h200 || rx_i[r] == 10'h1ff || rx_q[r] == 10'h200 || rx_q[r] == 10'h1ff) begin
            clip_seen = 1'b1;
          end
        end
        if (n == SAMPLES - 1) begin
          expect_round(round_number);
        end
      end
    end

    if (status.meas_done && meas_done_cycle == 0) begin
      meas_done_cycle = cycle;
    end
  end

  // X_l = sum v_n x_n conj(q(n + offset - base - l)), peak, magnitude and quality
  task automatic expect_round(input int round);
    int     tone;
    longint sum_real [LAG_LANES];
    longint sum_imag [LAG_LANES];
    longint magnitude [LAG_LANES];
    for (int r = 0; r < ELEMENTS; r++) begin
      int     peak;
      longint others;
      longint quality;
      tone = tones[round / 8];
      for (int l = 0; l < LAG_LANES; l++) begin
        sum_real[l] = 0;
        sum_imag[l] = 0;
        for (int n = 0; n < SAMPLES; n++) begin
          int sample_i;
          int sample_q;
          int index;
          int x_real;
          int x_imag;
          int m;
          int a;
          int b;
          m = n + offset - lag_base - l;
          if (m >= 0 && captured[r][n][20]) begin
            sample_i = signed10(captured[r][n][9:0]);
            sample_q = signed10(captured[r][n][19:10]);
            index    = tone_index(tone, n + offset);
            x_real   = (sample_i * table_cos[index] + sample_q * table_sin[index]) >>> 7;
            x_imag   = (sample_q * table_cos[index] - sample_i * table_sin[index]) >>> 7;
            a        = symbol_a[m] ? -1 : 1;
            b        = symbol_b[m] ? -1 : 1;
            sum_real[l] += x_real * a + x_imag * b;
            sum_imag[l] += x_imag * a - x_real * b;
          end
        end
        magnitude[l] = absolute(sum_real[l]) > absolute(sum_imag[l]) ?
                       absolute(sum_real[l]) + absolute(sum_imag[l]) / 2 :
                       absolute(sum_imag[l]) + absolute(sum_real[l]) / 2;
      end
      peak   = 0;
      others = 0;
      for (int l = 1; l < LAG_LANES; l++) begin
        if (magnitude[l] > magnitude[peak]) begin
          peak = l;
        end
      end
      for (int l = 0; l < LAG_LANES; l++) begin
        if (l != peak) begin
          others += magnitude[l];
        end
      end
      if (others == 0) begin
        quality = 4095;
      end else begin
        quality = 16 * magnitude[peak] * (LAG_LANES - 1) / others;
        if (quality > 4095) begin
          quality = 4095;
        end
      end
      if (peak == 0 || peak == LAG_LANES - 1) begin
        edge_expected = 1'b1;
      end
      expected[64 * (round / 8) + 8 * (round % 8) + r] = {24'(sum_real[peak]), 24'(sum_imag[peak]),
                                                          4'(peak), 12'(quality)};
    end
  endtask

  // one transfer on clk_smp4 or clk_smp2, driven half a clk_smp cycle after the edge
  task automatic read_result(input int address, output logic [63:0] data, output logic error);
    @(posedge clk_smp4);
    @(negedge bench_smp);
    res_req     = 1'b1;
    res_address = 8'(address);
    @(posedge clk_smp4);
    @(negedge bench_smp);
    res_req = 1'b0;
    while (!res_done) begin
      @(negedge bench_smp);
    end
    data  = res_data;
    error = res_error;
  endtask

  task automatic read_capture(input int buffer, input int word, output logic [47:0] data,
                              output logic error);
    @(posedge clk_smp2);
    @(negedge bench_smp);
    cap_req    = 1'b1;
    cap_buffer = 3'(buffer);
    cap_word   = 8'(word);
    @(posedge clk_smp2);
    @(negedge bench_smp);
    cap_req = 1'b0;
    while (!cap_done) begin
      @(negedge bench_smp);
    end
    data  = cap_data;
    error = cap_error;
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %s", message);
      errors++;
    end
  endtask

  task automatic calibration_run(input int run, input int release_delay);
    logic [63:0] word;
    logic [47:0] capture_data;
    logic        error;
    int          round_length;

    settings                = '0;
    settings.seed           = 15'(seed);
    settings.capture_offset = 6'(offset);
    settings.lag_base       = 8'(lag_base);
    for (int k = 0; k < 4; k++) begin
      settings.tone_step[k] = 16'(tones[k]);
    end
    make_symbols();
    round_number    = 0;
    previous_valid  = 1'b0;
    meas_done_cycle = 0;
    clip_seen       = 1'b0;
    edge_expected   = 1'b0;
    for (int n = 0; n < ROUNDS; n++) begin
      probe_start[n] = 0;
      valid_count[n] = 0;
    end

    @(negedge bench_smp);
    cmd_start = 1'b1;
    @(negedge bench_smp);
    cmd_start = 1'b0;
    @(negedge bench_smp);
    check(status.armed && !status.meas_done && !status.edge_peak && !status.clip,
          "status after START");
    repeat (release_delay) @(negedge bench_smp);
    release_frame = 1'b1;
    release_cycle = cycle;
    @(negedge bench_smp);
    release_frame = 1'b0;
    check(status.running && !status.armed, "RUNNING after the release");
    check(apply_block && probe_override, "apply_block and probe_override during the run");

    // memory windows are refused while the engine runs
    repeat (700) @(negedge bench_smp);
    read_result(3, word, error);
    check(error, "result read refused while running");
    read_capture(1, 5, capture_data, error);
    check(error, "capture read refused while running");

    while (!status.meas_done) begin
      @(negedge bench_smp);
    end
    while (status.solving) begin
      @(negedge bench_smp);
    end
    repeat (8) @(negedge bench_smp);

    // round timing
    round_length = probe_start[0] - release_cycle - 1;
    $display("run %0d: round 0 probe start %0d cycles after the release edge", run, round_length);
    check(round_length >= 8 && round_length <= 12, "round 0 start against the release edge");
    for (int n = 0; n < ROUNDS; n++) begin
      if (n < ROUNDS - 1) begin
        round_length = probe_start[n + 1] - probe_start[n];
      end else begin
        round_length = meas_done_cycle - probe_start[n];
      end
      if (round_length > longest_round) begin
        longest_round = round_length;
      end
      check(round_length <= ROUND_BUDGET, $sformatf("round %0d lasts %0d cycles", n, round_length));
      check(valid_count[n] == offset + SAMPLES, $sformatf("probe of round %0d lasts %0d cycles",
                                                          n, valid_count[n]));
    end
    check(round_number == ROUNDS, "32 rounds seen");

    // status
    check(!status.running && !status.solving && !status.armed && status.meas_done,
          "status after the solve");
    check(status.edge_peak == edge_expected, "EDGE_PEAK");
    check(status.clip == clip_seen, "CLIP");
    check(!status.align_error, "ALIGN_ERROR");
    check(!status.solution_pending && !status.applied && !status.apply_pending,
          "configuration bits left to the integrator");

    // every result word, through the host port and as the solver read it
    for (int address = 0; address < 256; address++) begin
      read_result(address, word, error);
      check(!error && word == expected[address],
            $sformatf("result %0d: %h, expected %h", address, word, expected[address]));
      check(dut.u_solver.words[address] == expected[address],
            $sformatf("solver read of result %0d: %h", address, dut.u_solver.words[address]));
    end

    // capture words of the last round
    for (int buffer = 0; buffer < ELEMENTS; buffer++) begin
      for (int word_index = 0; word_index < SAMPLES / 2; word_index++) begin
        logic [23:0] low;
        logic [23:0] high;
        low  = 24'(captured[buffer][2 * word_index]);
        high = 24'(captured[buffer][2 * word_index + 1]);
        for (int half = 0; half < 2; half++) begin
          logic [23:0] sample;
          sample = half == 0 ? low : high;
          sample[21] = sample[9:0] == 10'h200 || sample[9:0] == 10'h1ff;
          sample[22] = sample[19:10] == 10'h200 || sample[19:10] == 10'h1ff;
          sample[23] = word_index == 0 && half == 0;
          if (half == 0) begin
            low = sample;
          end else begin
            high = sample;
          end
        end
        read_capture(buffer, word_index, capture_data, error);
        check(!error && capture_data == {high, low},
              $sformatf("capture buffer %0d word %0d: %h, expected %h", buffer, word_index,
                        capture_data, {high, low}));
      end
    end
  endtask

  initial begin
    errors        = 0;
    longest_round = 0;
    noise_state   = 1;
    rst_smp_n     = 1'b0;
    cmd_start     = 1'b0;
    release_frame = 1'b0;
    cap_req       = 1'b0;
    cap_buffer    = '0;
    cap_word      = '0;
    res_req       = 1'b0;
    res_address   = '0;
    settings      = '0;
    for (int e = 0; e < ELEMENTS; e++) begin
      rx_i[e]     = '0;
      rx_q[e]     = '0;
      rx_valid[e] = 1'b0;
    end
    repeat (6) @(negedge bench_smp);
    rst_smp_n = 1'b1;
    repeat (10) @(negedge bench_smp);

    // run 1: offset at its maximum, peaks spread over the lags
    offset   = 63;
    lag_base = 60;
    seed     = 16'h1234;
    tones    = '{16'h0000, 16'h0d00, 16'h2300, 16'hf100};
    for (int r = 0; r < ELEMENTS; r++) begin
      delay[r]     = lag_base + (3 * r + 1) % LAG_LANES;
      gain_real[r] = int'($floor(110.0 * $cos(0.7 * r + 0.2) + 0.5));
      gain_imag[r] = int'($floor(110.0 * $sin(0.7 * r + 0.2) + 0.5));
    end
    calibration_run(1, 3);

    // run 2: base beyond the offset, so early references are zero; seed 0; one clipping and one dead receiver
    offset   = 7;
    lag_base = 30;
    seed     = 0;
    tones    = '{16'h0400, 16'h1000, 16'hc000, 16'h7fff};
    for (int r = 0; r < ELEMENTS; r++) begin
      delay[r]     = lag_base + (LAG_LANES - 1 - r) % LAG_LANES;
      gain_real[r] = int'($floor(90.0 * $cos(1.3 * r) + 0.5));
      gain_imag[r] = int'($floor(90.0 * $sin(1.3 * r) + 0.5));
    end
    gain_real[5] = 300;
    gain_imag[5] = -40;
    gain_real[3] = 0;
    gain_imag[3] = 0;
    calibration_run(2, 1);

    // reset in the middle of a run abandons it, and the next run is complete
    @(negedge bench_smp);
    cmd_start = 1'b1;
    @(negedge bench_smp);
    cmd_start = 1'b0;
    repeat (2) @(negedge bench_smp);
    release_frame = 1'b1;
    @(negedge bench_smp);
    release_frame = 1'b0;
    repeat (3000) @(negedge bench_smp);
    rst_smp_n = 1'b0;
    repeat (4) @(negedge bench_smp);
    check(status == '0 && !probe_override && !apply_block && probe_valid == '0,
          "engine cleared by the reset");
    rst_smp_n = 1'b1;
    repeat (10) @(negedge bench_smp);
    check(status == '0, "engine idle after the reset");
    offset   = 40;
    lag_base = 36;
    seed     = 16'h7ace;
    tones    = '{16'h0100, 16'h1111, 16'h8000, 16'hfff0};
    for (int r = 0; r < ELEMENTS; r++) begin
      delay[r]     = lag_base + (5 * r + 2) % LAG_LANES;
      gain_real[r] = int'($floor(100.0 * $cos(2.1 * r + 1.0) + 0.5));
      gain_imag[r] = int'($floor(100.0 * $sin(2.1 * r + 1.0) + 0.5));
    end
    calibration_run(3, 6);

    $display("FIGURE round_cycles %0d", longest_round);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #60ms;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule

// Solver stand-in: reads the whole result memory once per solve and keeps what it saw
module pac_solver
  import pac_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        solve_start,
  input  settings_t                   settings,
  input  element_cfg_t [ELEMENTS-1:0] current_cfg,
  output logic                        mem_read,
  output logic [7:0]                  mem_address,
  input  logic [63:0]                 mem_data,
  output logic                        solve_done,
  output element_cfg_t [ELEMENTS-1:0] solution_cfg,
  output logic [63:0]                 excluded_links,
  output logic [7:0]                  excluded_count
);

  logic [63:0] words [256];
  logic        reading;
  logic [8:0]  issued;
  logic [1:0]  read_pipe;
  logic [7:0]  address_pipe [2];
  logic [8:0]  received;

  assign solution_cfg   = current_cfg;
  assign excluded_links = '0;
  assign excluded_count = '0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      issued     <= '0;
      received   <= '0;
      mem_read   <= 1'b0;
      read_pipe  <= '0;
      solve_done <= 1'b0;
    end else begin
      solve_done <= 1'b0;
      if (solve_start) begin
        reading  <= 1'b1;
        issued   <= '0;
        received <= '0;
      end else if (reading && issued < 256) begin
        mem_read    <= 1'b1;
        mem_address <= issued[7:0];
        issued      <= issued + 9'd1;
      end else begin
        mem_read <= 1'b0;
      end
      read_pipe       <= {read_pipe[0], mem_read};
      address_pipe[0] <= mem_address;
      address_pipe[1] <= address_pipe[0];
      if (read_pipe[1]) begin
        words[address_pipe[1]] <= mem_data;
        received               <= received + 9'd1;
        if (received == 9'd255) begin
          reading    <= 1'b0;
          solve_done <= 1'b1;
        end
      end
    end
  end

  logic unused;
  assign unused = ^{scan_en, settings};

endmodule
