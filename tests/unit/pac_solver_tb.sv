`timescale 1ns/1ps

module pac_solver_tb;
  import pac_pkg::*;

  localparam real PI         = 3.14159265358979323846;
  localparam real TURN       = 65536.0;
  localparam int  CYCLE_LIMIT = 60000;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b1;
  logic                        solve_start = 1'b0;
  settings_t                   settings;
  element_cfg_t [ELEMENTS-1:0] current_cfg;
  logic                        mem_read;
  logic [7:0]                  mem_address;
  logic [63:0]                 mem_data;
  logic                        solve_done;
  element_cfg_t [ELEMENTS-1:0] solution_cfg;
  logic [63:0]                 excluded_links;
  logic [7:0]                  excluded_count;

  logic [63:0] result_memory [256];
  logic [63:0] read_stage;

  // channel of the scenario, angles in binary units
  real tx_phase    [ELEMENTS];
  real rx_phase    [ELEMENTS];
  real tx_residual [ELEMENTS];
  real rx_residual [ELEMENTS];
  int  tx_loop     [ELEMENTS];
  int  rx_loop     [ELEMENTS];
  bit  link_low    [4][ELEMENTS][ELEMENTS];
  bit  link_silent [4][ELEMENTS][ELEMENTS];

  // expected results
  element_cfg_t [ELEMENTS-1:0] expected_cfg;
  logic [63:0]                 expected_excluded;
  int                          expected_count;
  bit                          expected_active [ELEMENTS];
  int                          ideal_code  [ELEMENTS];
  int                          ideal_rx_delay [ELEMENTS];
  int                          ideal_tx_delay [ELEMENTS];
  bit                          rx_angle_held  [ELEMENTS];
  bit                          rx_part_held   [ELEMENTS];
  bit                          tx_part_held   [ELEMENTS];

  int errors = 0;
  int worst_pair = 0;
  int reads  = 0;
  int solve_cycles;

  always #10.85 clk = ~clk;

  pac_solver dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .solve_start   (solve_start),
    .settings      (settings),
    .current_cfg   (current_cfg),
    .mem_read      (mem_read),
    .mem_address   (mem_address),
    .mem_data      (mem_data),
    .solve_done    (solve_done),
    .solution_cfg  (solution_cfg),
    .excluded_links(excluded_links),
    .excluded_count(excluded_count)
  );

  // result memory with data two cycles after the read and noise otherwise
  always @(posedge clk) begin
    if (mem_read) begin
      read_stage <= result_memory[mem_address];
      reads      <= reads + 1;
    end else begin
      read_stage <= {$urandom, $urandom};
    end
    mem_data <= read_stage;
  end

  function automatic real wrap(input real angle);
    return angle - TURN * $floor((angle + TURN / 2.0) / TURN);
  endfunction

  function automatic real angle_of(input real re, input real im);
    return $atan2(im, re) * TURN / (2.0 * PI);
  endfunction

  function automatic int round_half_up(input real value);
    return int'($floor(value + 0.5));
  endfunction

  function automatic logic [7:0] pair_part(input real value);
    return 8'(round_half_up(127.0 * value));
  endfunction

  // result words from the channel
  task automatic build_memory();
    real phase;
    real amplitude;
    real delay;
    int  lag;
    int  re;
    int  im;
    int  quality;
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < ELEMENTS; t++) begin
        for (int r = 0; r < ELEMENTS; r++) begin
          if (t == r) begin
            result_memory[64 * k + 8 * t + r] = {$urandom, $urandom};
            continue;
          end
          lag       = tx_loop[t] + rx_loop[r];
          delay     = real'(settings.lag_base) + real'(lag) + tx_residual[t] + rx_residual[r];
          phase     = tx_phase[t] + 8192.0 * real'(current_cfg[t].lo_code)
                    + rx_phase[r] - 8192.0 * real'(current_cfg[r].lo_code)
                    - real'(settings.tone_step[k]) * delay;
          amplitude = 9000.0 + 61000.0 * real'((5 * t + 3 * r + k) % 8);
          if ((t + r + k) % 11 == 0) begin
            amplitude = 1500.0;
          end
          // a weak link carries a lag and phase of its own
          if (link_low[k][t][r]) begin
            lag   = (lag + 5) % 8;
            phase = real'($urandom_range(0, 65535));
          end
          re      = round_half_up(amplitude * $cos(2.0 * PI * phase / TURN));
          im      = round_half_up(amplitude * $sin(2.0 * PI * phase / TURN));
          quality = link_low[k][t][r] ? int'(settings.threshold) - 1 - (t + r) % 3 : 700 + 37 * r + 11 * t;
          result_memory[64 * k + 8 * t + r] = {re[23:0], im[23:0], lag[3:0], quality[11:0]};
          // a silent receiver or transmitter gives an all-zero correlation
          if (link_silent[k][t][r]) begin
            result_memory[64 * k + 8 * t + r] = 64'd0;
          end
        end
      end
    end
  endtask

  // floating-point solver following the specification, fed from the result words
  task automatic reference_solve();
    real theta      [4][ELEMENTS][ELEMENTS];
    bit  used       [4][ELEMENTS][ELEMENTS];
    int  lag        [4][ELEMENTS][ELEMENTS];
    bit  a_ok       [4][ELEMENTS];
    bit  b_ok       [4][ELEMENTS];
    bit  rx_zero_linked;
    bit  tx_zero_linked;
    bit  tx_ok;
    bit  rx_ok;
    real a_re       [4][ELEMENTS];
    real a_im       [4][ELEMENTS];
    real b_re       [4][ELEMENTS];
    real b_im       [4][ELEMENTS];
    real rel_a      [4][ELEMENTS];
    real rel_b      [4][ELEMENTS];
    bit  active     [ELEMENTS];
    real sum_re;
    real sum_im;
    real value_re;
    real value_im;
    real magnitude;
    bit  any;
    int  passes;
    real tx_angle;
    real rx_angle;
    int  step;
    real rho;
    real tau;
    int  rx_part    [ELEMENTS];
    int  tx_part    [ELEMENTS];
    int  rx_max;
    int  tx_max;
    int  total;
    int  count;
    logic [63:0] word;

    passes            = (settings.iterations == 3'd0) ? 8 : int'(settings.iterations);
    expected_excluded = '0;
    expected_count    = 0;
    for (int e = 0; e < ELEMENTS; e++) begin
      active[e] = 1'b0;
    end

    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < ELEMENTS; t++) begin
        for (int r = 0; r < ELEMENTS; r++) begin
          word          = result_memory[64 * k + 8 * t + r];
          used[k][t][r] = (t != r) && (word[11:0] >= settings.threshold) && (word[11:0] != 12'd0);
          lag[k][t][r]  = int'(word[15:12]);
          theta[k][t][r] = angle_of(real'($signed(word[63:40])), real'($signed(word[39:16])))
                         + real'(settings.tone_step[k]) * real'(int'(settings.lag_base) + lag[k][t][r]);
          if (used[k][t][r]) begin
            active[t] = 1'b1;
            active[r] = 1'b1;
          end else if (t != r) begin
            expected_excluded[8 * t + r] = 1'b1;
          end
        end
      end
    end
    for (int i = 0; i < 64; i++) begin
      expected_count += int'(expected_excluded[i]);
    end
    for (int e = 0; e < ELEMENTS; e++) begin
      expected_active[e] = active[e];
    end

    // alternating least squares per tone
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        b_re[k][e] = 1.0;
        b_im[k][e] = 0.0;
        b_ok[k][e] = 1'b1;
        a_re[k][e] = 1.0;
        a_im[k][e] = 0.0;
        a_ok[k][e] = 1'b0;
      end
      for (int pass = 0; pass < passes; pass++) begin
        for (int t = 0; t < ELEMENTS; t++) begin
          sum_re = 0.0;
          sum_im = 0.0;
          any    = 1'b0;
          for (int r = 0; r < ELEMENTS; r++) begin
            if (used[k][t][r] && b_ok[k][r]) begin
              value_re = $cos(2.0 * PI * theta[k][t][r] / TURN);
              value_im = $sin(2.0 * PI * theta[k][t][r] / TURN);
              sum_re  += value_re * b_re[k][r] + value_im * b_im[k][r];
              sum_im  += value_im * b_re[k][r] - value_re * b_im[k][r];
              any      = 1'b1;
            end
          end
          magnitude  = $sqrt(sum_re * sum_re + sum_im * sum_im);
          a_ok[k][t] = any && magnitude > 0.0;
          a_re[k][t] = a_ok[k][t] ? sum_re / magnitude : 1.0;
          a_im[k][t] = a_ok[k][t] ? sum_im / magnitude : 0.0;
        end
        for (int r = 0; r < ELEMENTS; r++) begin
          sum_re = 0.0;
          sum_im = 0.0;
          any    = 1'b0;
          for (int t = 0; t < ELEMENTS; t++) begin
            if (used[k][t][r] && a_ok[k][t]) begin
              value_re = $cos(2.0 * PI * theta[k][t][r] / TURN);
              value_im = $sin(2.0 * PI * theta[k][t][r] / TURN);
              sum_re  += value_re * a_re[k][t] + value_im * a_im[k][t];
              sum_im  += value_im * a_re[k][t] - value_re * a_im[k][t];
              any      = 1'b1;
            end
          end
          magnitude  = $sqrt(sum_re * sum_re + sum_im * sum_im);
          b_ok[k][r] = any && magnitude > 0.0;
          b_re[k][r] = b_ok[k][r] ? sum_re / magnitude : 1.0;
          b_im[k][r] = b_ok[k][r] ? sum_im / magnitude : 0.0;
        end
      end
      for (int e = 0; e < ELEMENTS; e++) begin
        rel_a[k][e] = angle_of(a_re[k][e] * a_re[k][0] + a_im[k][e] * a_im[k][0],
                               a_im[k][e] * a_re[k][0] - a_re[k][e] * a_im[k][0]);
        rel_b[k][e] = angle_of(b_re[k][e] * b_re[k][0] + b_im[k][e] * b_im[k][0],
                               b_im[k][e] * b_re[k][0] - b_re[k][e] * b_im[k][0]);
      end
    end

    // delay parts, element 0's is 0 on a side where it has a used link, and a part without a
    // link pair keeps the delay and is left out of the maximum
    rx_zero_linked = 1'b0;
    tx_zero_linked = 1'b0;
    for (int k = 0; k < 4; k++) begin
      for (int e = 1; e < ELEMENTS; e++) begin
        rx_zero_linked |= used[k][e][0];
        tx_zero_linked |= used[k][0][e];
      end
    end
    rx_max = 0;
    tx_max = 0;
    for (int e = 0; e < ELEMENTS; e++) begin
      rx_part[e] = 0;
      tx_part[e] = 0;
      rx_part_held[e] = (e == 0) ? !rx_zero_linked : 1'b0;
      tx_part_held[e] = (e == 0) ? !tx_zero_linked : 1'b0;
      if (e == 0) begin
        continue;
      end
      total = 0;
      count = 0;
      for (int k = 0; k < 4; k++) begin
        for (int t = 1; t < ELEMENTS; t++) begin
          if ((t != e) && used[k][t][e] && used[k][t][0]) begin
            total += lag[k][t][e] - lag[k][t][0];
            count += 1;
          end
        end
      end
      rx_part_held[e] = (count == 0);
      rx_part[e] = (count == 0) ? 0 : round_half_up(real'(total) / real'(count));
      if (b_ok[0][e] && b_ok[0][0] && b_ok[3][e] && b_ok[3][0]) begin
        rx_part[e] += round_half_up(wrap(rel_b[3][e] - rel_b[0][e]) * real'($signed(settings.slope)) / 1048576.0);
      end
      total = 0;
      count = 0;
      for (int k = 0; k < 4; k++) begin
        for (int r = 1; r < ELEMENTS; r++) begin
          if ((r != e) && used[k][e][r] && used[k][0][r]) begin
            total += lag[k][e][r] - lag[k][0][r];
            count += 1;
          end
        end
      end
      tx_part_held[e] = (count == 0);
      tx_part[e] = (count == 0) ? 0 : round_half_up(real'(total) / real'(count));
      if (a_ok[0][e] && a_ok[0][0] && a_ok[3][e] && a_ok[3][0]) begin
        tx_part[e] += round_half_up(wrap(rel_a[3][e] - rel_a[0][e]) * real'($signed(settings.slope)) / 1048576.0);
      end
      if (active[e] && !rx_part_held[e]) begin
        rx_max = (rx_part[e] > rx_max) ? rx_part[e] : rx_max;
      end
      if (active[e] && !tx_part_held[e]) begin
        tx_max = (tx_part[e] > tx_max) ? tx_part[e] : tx_max;
      end
    end

    // codes and pairs
    for (int e = 0; e < ELEMENTS; e++) begin
      if (!active[e]) begin
        expected_cfg[e]  = current_cfg[e];
        rx_angle_held[e] = 1'b1;
        continue;
      end
      // only tones where the element and element 0 both have a phasor give terms
      sum_re = 0.0;
      sum_im = 0.0;
      value_re = 0.0;
      value_im = 0.0;
      tx_ok = 1'b0;
      rx_ok = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (a_ok[k][e] && a_ok[k][0]) begin
          sum_re += $cos(2.0 * PI * rel_a[k][e] / TURN);
          sum_im += $sin(2.0 * PI * rel_a[k][e] / TURN);
          tx_ok   = 1'b1;
        end
        if (b_ok[k][e] && b_ok[k][0]) begin
          value_re += $cos(2.0 * PI * rel_b[k][e] / TURN);
          value_im += $sin(2.0 * PI * rel_b[k][e] / TURN);
          rx_ok     = 1'b1;
        end
      end
      rx_angle_held[e] = !rx_ok;
      tx_angle = (e == 0) ? 0.0 : angle_of(sum_re, sum_im);
      rx_angle = (e == 0) ? 0.0 : angle_of(value_re, value_im);
      step     = (e == 0 || !rx_ok) ? 0 : round_half_up(rx_angle / 8192.0);
      rho      = rx_angle - 8192.0 * real'(step);
      tau      = tx_angle + 8192.0 * real'(step);
      expected_cfg[e]         = current_cfg[e];
      expected_cfg[e].lo_code = 3'(int'(current_cfg[e].lo_code) + step);
      if (rx_ok) begin
        expected_cfg[e].rx_cos = pair_part($cos(2.0 * PI * rho / TURN));
        expected_cfg[e].rx_sin = pair_part(-$sin(2.0 * PI * rho / TURN));
      end
      if (tx_ok) begin
        expected_cfg[e].tx_cos = pair_part($cos(2.0 * PI * tau / TURN));
        expected_cfg[e].tx_sin = pair_part(-$sin(2.0 * PI * tau / TURN));
      end
      if (!rx_part_held[e]) begin
        expected_cfg[e].rx_delay = 4'((rx_max - rx_part[e] > 15) ? 15 : rx_max - rx_part[e]);
      end
      if (!tx_part_held[e]) begin
        expected_cfg[e].tx_delay = 4'((tx_max - tx_part[e] > 15) ? 15 : tx_max - tx_part[e]);
      end
    end
  endtask

  // codes and delays straight from the channel, for elements the fit can see
  task automatic ideal_solve();
    real sum_re;
    real sum_im;
    real phase;
    real rx_angle;
    int  rx_part [ELEMENTS];
    int  tx_part [ELEMENTS];
    int  rx_max;
    int  tx_max;
    int  step;
    real slope;
    slope  = real'($signed(settings.slope)) / 1048576.0;
    rx_max = 0;
    tx_max = 0;
    for (int e = 0; e < ELEMENTS; e++) begin
      sum_re = 0.0;
      sum_im = 0.0;
      for (int k = 0; k < 4; k++) begin
        phase   = rx_phase[e] - rx_phase[0] - 8192.0 * real'(int'(current_cfg[e].lo_code) - int'(current_cfg[0].lo_code))
                - real'(settings.tone_step[k]) * (rx_residual[e] - rx_residual[0]);
        sum_re += $cos(2.0 * PI * phase / TURN);
        sum_im += $sin(2.0 * PI * phase / TURN);
      end
      rx_angle = angle_of(sum_re, sum_im);
      step     = (e == 0) ? 0 : round_half_up(rx_angle / 8192.0);
      if (rx_angle_held[e]) begin
        step = 0;
      end else if ((e != 0) && (rx_angle / 8192.0 - real'(step) > 0.5 - 5.0 / 45.0 || real'(step) - rx_angle / 8192.0 > 0.5 - 5.0 / 45.0)) begin
        $display("SCENARIO element %0d receive angle %f is within 5 degrees of a code boundary", e, rx_angle);
        errors += 1;
      end
      ideal_code[e] = (int'(current_cfg[e].lo_code) + step) & 7;
      rx_part[e] = rx_loop[e] - rx_loop[0]
                 + round_half_up(wrap(-real'(settings.tone_step[3] - settings.tone_step[0]) * (rx_residual[e] - rx_residual[0])) * slope);
      tx_part[e] = tx_loop[e] - tx_loop[0]
                 + round_half_up(wrap(-real'(settings.tone_step[3] - settings.tone_step[0]) * (tx_residual[e] - tx_residual[0])) * slope);
      if (expected_active[e] && !rx_part_held[e]) begin
        rx_max = (rx_part[e] > rx_max) ? rx_part[e] : rx_max;
      end
      if (expected_active[e] && !tx_part_held[e]) begin
        tx_max = (tx_part[e] > tx_max) ? tx_part[e] : tx_max;
      end
    end
    for (int e = 0; e < ELEMENTS; e++) begin
      ideal_rx_delay[e] = rx_part_held[e] ? int'(current_cfg[e].rx_delay) : rx_max - rx_part[e];
      ideal_tx_delay[e] = tx_part_held[e] ? int'(current_cfg[e].tx_delay) : tx_max - tx_part[e];
    end
  endtask

  task automatic check_pair(input string name, input int element, input logic [7:0] got, input logic [7:0] want);
    int difference;
    difference = int'($signed(got)) - int'($signed(want));
    if (difference > worst_pair) begin
      worst_pair = difference;
    end
    if (-difference > worst_pair) begin
      worst_pair = -difference;
    end
    if (difference > 3 || difference < -3) begin
      $display("ERROR element %0d %s %0d, expected %0d", element, name, $signed(got), $signed(want));
      errors += 1;
    end
  endtask

  task automatic run_solve(input string name, input bit codes_held);
    element_cfg_t [ELEMENTS-1:0] held;
    int start_reads;
    bit converged;
    // with few passes the fit still moves, so only the reference is exact
    converged = (settings.iterations == 3'd0) || (settings.iterations >= 3'd4);
    reference_solve();
    ideal_solve();

    start_reads = reads;
    @(negedge clk);
    solve_start = 1'b1;
    @(negedge clk);
    solve_start = 1'b0;
    solve_cycles = 1;
    while (!solve_done && solve_cycles < 2 * CYCLE_LIMIT) begin
      @(negedge clk);
      solve_cycles += 1;
    end
    if (!solve_done) begin
      $display("ERROR %s: no solve_done", name);
      errors += 1;
      return;
    end
    $display("%s: %0d cycles, %0d reads", name, solve_cycles, reads - start_reads);
    if (solve_cycles >= CYCLE_LIMIT) begin
      $display("ERROR %s: solve took %0d cycles", name, solve_cycles);
      errors += 1;
    end

    for (int e = 0; e < ELEMENTS; e++) begin
      $display("  element %0d code %0d rx (%0d, %0d) tx (%0d, %0d) delays rx %0d tx %0d | expected code %0d rx (%0d, %0d) tx (%0d, %0d) delays rx %0d tx %0d",
               e, solution_cfg[e].lo_code,
               $signed(solution_cfg[e].rx_cos), $signed(solution_cfg[e].rx_sin),
               $signed(solution_cfg[e].tx_cos), $signed(solution_cfg[e].tx_sin),
               solution_cfg[e].rx_delay, solution_cfg[e].tx_delay,
               expected_cfg[e].lo_code,
               $signed(expected_cfg[e].rx_cos), $signed(expected_cfg[e].rx_sin),
               $signed(expected_cfg[e].tx_cos), $signed(expected_cfg[e].tx_sin),
               expected_cfg[e].rx_delay, expected_cfg[e].tx_delay);
      if (!expected_active[e]) begin
        if (solution_cfg[e] != current_cfg[e]) begin
          $display("ERROR element %0d is excluded but its configuration changed", e);
          errors += 1;
        end
        continue;
      end
      if (solution_cfg[e].lo_code != expected_cfg[e].lo_code || (converged && solution_cfg[e].lo_code != 3'(ideal_code[e]))) begin
        $display("ERROR element %0d code %0d, reference %0d, channel %0d", e, solution_cfg[e].lo_code, expected_cfg[e].lo_code, ideal_code[e]);
        errors += 1;
      end
      if (codes_held && solution_cfg[e].lo_code != current_cfg[e].lo_code) begin
        $display("ERROR element %0d code moved from %0d to %0d on a repeated run", e, current_cfg[e].lo_code, solution_cfg[e].lo_code);
        errors += 1;
      end
      if (solution_cfg[e].rx_delay != expected_cfg[e].rx_delay || (converged && int'(solution_cfg[e].rx_delay) != ideal_rx_delay[e])) begin
        $display("ERROR element %0d receive delay %0d, reference %0d, channel %0d", e, solution_cfg[e].rx_delay, expected_cfg[e].rx_delay, ideal_rx_delay[e]);
        errors += 1;
      end
      if (solution_cfg[e].tx_delay != expected_cfg[e].tx_delay || (converged && int'(solution_cfg[e].tx_delay) != ideal_tx_delay[e])) begin
        $display("ERROR element %0d transmit delay %0d, reference %0d, channel %0d", e, solution_cfg[e].tx_delay, expected_cfg[e].tx_delay, ideal_tx_delay[e]);
        errors += 1;
      end
      check_pair("rx cos", e, solution_cfg[e].rx_cos, expected_cfg[e].rx_cos);
      check_pair("rx sin", e, solution_cfg[e].rx_sin, expected_cfg[e].rx_sin);
      check_pair("tx cos", e, solution_cfg[e].tx_cos, expected_cfg[e].tx_cos);
      check_pair("tx sin", e, solution_cfg[e].tx_sin, expected_cfg[e].tx_sin);
    end
    if (excluded_links !== expected_excluded || int'(excluded_count) != expected_count) begin
      $display("ERROR excluded links %h count %0d, expected %h count %0d", excluded_links, excluded_count, expected_excluded, expected_count);
      errors += 1;
    end

    // one-cycle done, then a held solution
    held = solution_cfg;
    @(negedge clk);
    if (solve_done) begin
      $display("ERROR %s: solve_done longer than one cycle", name);
      errors += 1;
    end
    repeat (200) @(negedge clk);
    if (solution_cfg != held || mem_read) begin
      $display("ERROR %s: solution not held after solve_done", name);
      errors += 1;
    end
  endtask

  task automatic default_channel();
    for (int e = 0; e < ELEMENTS; e++) begin
      tx_residual[e] = 0.0;
      rx_residual[e] = 0.0;
      for (int k = 0; k < 4; k++) begin
        for (int r = 0; r < ELEMENTS; r++) begin
          link_low[k][e][r]    = 1'b0;
          link_silent[k][e][r] = 1'b0;
        end
      end
    end
    tx_phase = '{0.0, 12000.0, -23000.0, 5100.0, 30500.0, -9000.0, 17777.0, -31000.0};
    rx_phase = '{1000.0, -1000.0, 9000.0, 26000.0, -15500.0, 2500.0, 20000.0, -26000.0};
    tx_loop  = '{0, 1, 3, 2, 0, 1, 2, 3};
    rx_loop  = '{2, 0, 1, 3, 3, 2, 0, 1};
  endtask

  task automatic default_config();
    for (int e = 0; e < ELEMENTS; e++) begin
      current_cfg[e].lo_code  = 3'(3 * e + 1);
      current_cfg[e].rx_cos   = 8'(100 - e);
      current_cfg[e].rx_sin   = 8'(e * 5 - 20);
      current_cfg[e].tx_cos   = 8'(90 + e);
      current_cfg[e].tx_sin   = 8'(-e * 7);
      current_cfg[e].rx_delay = 4'(e + 3);
      current_cfg[e].tx_delay = 4'(12 - e);
    end
  endtask

  initial begin
    settings                = '0;
    settings.tone_step[0]   = 16'h0000;
    settings.tone_step[1]   = 16'h1000;
    settings.tone_step[2]   = 16'h2000;
    settings.tone_step[3]   = 16'h3000;
    settings.threshold      = 12'd64;
    settings.iterations     = 3'd4;
    settings.lag_base       = 8'd37;
    settings.capture_offset = 6'd16;
    settings.seed           = 15'd1;
    settings.slope          = 12'd0;
    default_config();

    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (solution_cfg != {ELEMENTS{ELEMENT_CFG_RESET}} || excluded_links != '0 || excluded_count != 8'd0) begin
      $display("ERROR outputs not at reset values: %h %h %0d", solution_cfg, excluded_links, excluded_count);
      errors += 1;
    end

    // all links good
    default_channel();
    build_memory();
    run_solve("clean", 1'b0);

    // the same channel again from the codes just written, which must stay
    current_cfg = solution_cfg;
    build_memory();
    run_solve("repeat", 1'b1);

    // eight passes and a phase slope across the tones
    default_channel();
    settings.iterations = 3'd0;
    settings.slope      = 12'(-85);
    settings.lag_base   = 8'd200;
    tx_residual         = '{0.0, 1.0, -1.0, 0.0, 2.0, 0.0, -2.0, 1.0};
    rx_residual         = '{0.0, 0.0, 1.0, -1.0, 0.0, 0.0, 0.0, 1.0};
    rx_phase            = '{1000.0, -1000.0, 7444.0, -5344.0, -15500.0, 2500.0, 20000.0, -9740.0};
    build_memory();
    run_solve("slope", 1'b0);

    // weak links and element 5 left out altogether
    default_config();
    default_channel();
    settings.iterations = 3'd4;
    settings.slope      = 12'd0;
    settings.lag_base   = 8'd0;
    settings.threshold  = 12'd300;
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        link_low[k][5][e] = 1'b1;
        link_low[k][e][5] = 1'b1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      link_low[k][3][0] = 1'b1;
      link_low[k][0][6] = 1'b1;
    end
    link_low[0][2][3] = 1'b1;
    link_low[1][2][3] = 1'b1;
    link_low[3][6][1] = 1'b1;
    link_low[2][0][4] = 1'b1;
    link_low[1][7][0] = 1'b1;
    build_memory();
    run_solve("excluded", 1'b0);

    // receiver 3 silent at threshold 0: its links have quality 0 and are never used, so it
    // keeps its receive pair, code and delay and still gets its transmit pair
    default_config();
    default_channel();
    settings.threshold = 12'd0;
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < ELEMENTS; t++) begin
        link_silent[k][t][3] = (t != 3);
      end
    end
    build_memory();
    run_solve("silent receiver", 1'b0);

    // element 2's transmitter fades in tone 3 and element 0's receiver in tone 1, with a slope
    default_config();
    default_channel();
    settings.threshold  = 12'd300;
    settings.iterations = 3'd4;
    settings.slope      = 12'(-85);
    settings.lag_base   = 8'd20;
    tx_residual         = '{0.0, 1.0, 0.0, 0.0, 2.0, 0.0, -2.0, 1.0};
    rx_residual         = '{0.0, 0.0, 1.0, -1.0, 0.0, 0.0, 0.0, 1.0};
    rx_phase            = '{1000.0, -1000.0, 7444.0, -5344.0, -15500.0, 2500.0, 20000.0, -9740.0};
    for (int r = 0; r < ELEMENTS; r++) begin
      link_low[3][2][r] = (r != 2);
      link_low[1][r][0] = (r != 0);
    end
    build_memory();
    run_solve("faded tones", 1'b0);

    // element 0 dead on both sides: every element keeps its configuration
    default_config();
    default_channel();
    settings.threshold = 12'd64;
    settings.slope     = 12'd0;
    settings.lag_base  = 8'd0;
    for (int k = 0; k < 4; k++) begin
      for (int e = 1; e < ELEMENTS; e++) begin
        link_silent[k][0][e] = 1'b1;
        link_silent[k][e][0] = 1'b1;
      end
    end
    build_memory();
    run_solve("dead element 0", 1'b0);
    for (int e = 0; e < ELEMENTS; e++) begin
      if (solution_cfg[e] != current_cfg[e]) begin
        $display("ERROR dead element 0: element %0d changed from %h to %h", e, current_cfg[e], solution_cfg[e]);
        errors += 1;
      end
    end

    // element 0's receiver dead: receive pairs, codes and delays stay, transmit ones are solved
    default_config();
    default_channel();
    for (int k = 0; k < 4; k++) begin
      for (int t = 1; t < ELEMENTS; t++) begin
        link_silent[k][t][0] = 1'b1;
      end
    end
    build_memory();
    run_solve("receiver of element 0 dead", 1'b0);
    for (int e = 0; e < ELEMENTS; e++) begin
      if (solution_cfg[e].lo_code != current_cfg[e].lo_code || solution_cfg[e].rx_delay != current_cfg[e].rx_delay
          || solution_cfg[e].rx_cos != current_cfg[e].rx_cos || solution_cfg[e].rx_sin != current_cfg[e].rx_sin) begin
        $display("ERROR receiver of element 0 dead: element %0d receive side changed", e);
        errors += 1;
      end
    end

    // random channels, receive phases kept clear of the code boundaries
    for (int run = 0; run < 6; run++) begin
      default_channel();
      settings.iterations = 3'(run);
      settings.threshold  = 12'd64;
      settings.lag_base   = 8'($urandom_range(0, 240));
      settings.slope      = 12'(-85);
      for (int e = 0; e < ELEMENTS; e++) begin
        tx_phase[e] = real'($urandom_range(0, 65535)) - 32768.0;
        rx_phase[e] = rx_phase[0] + 8192.0 * real'($urandom_range(0, 7)) + real'($urandom_range(0, 5600)) - 2800.0;
        tx_loop[e]  = $urandom_range(0, 3);
        rx_loop[e]  = $urandom_range(0, 3);
        tx_residual[e] = (e == 0) ? 0.0 : real'($urandom_range(0, 2)) - 1.0;
        current_cfg[e] = {$urandom, $urandom};
      end
      for (int i = 0; i < 4; i++) begin
        link_low[$urandom_range(0, 3)][$urandom_range(0, 7)][$urandom_range(0, 7)] = 1'b1;
      end
      build_memory();
      run_solve($sformatf("random %0d", run), 1'b0);
    end

    $display("largest pair deviation from the reference: %0d", worst_pair);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
