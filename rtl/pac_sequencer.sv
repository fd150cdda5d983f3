module pac_sequencer
  import pac_pkg::*;
(
  input  logic           clk_smp,
  input  logic           clk_smp4,
  input  logic           rst_smp_n,
  input  logic           rst_smp4_n,
  input  logic           scan_en,

  input  logic           cmd_start,
  input  settings_t      settings,
  input  logic           release_frame,

  // datapath events, clk_smp pulses
  input  logic           align_error_found,
  input  logic           clip_found,

  // datapath and solver events, clk_smp4 pulses
  input  logic           edge_peak_found,
  input  logic           result_written,
  input  logic           result_last,
  input  logic           solve_done,

  output logic [14:0]    run_seed,
  output logic [5:0]     run_capture_offset,
  output logic [7:0]     run_lag_base,
  output settings_t      solve_settings,
  output logic [4:0]     round_index,
  output logic [15:0]    round_tone_step,

  // round timeline
  output logic           probe_load,
  output logic           probe_on,
  output logic [8:0]     capture_index,
  // the capture buffers' even and odd clock-gate enables, one register copy for each buffer
  output logic [ELEMENTS-1:0] capture_even,
  output logic [ELEMENTS-1:0] capture_odd,
  // capture_index is not 0, one register copy for each capture buffer
  output logic [ELEMENTS-1:0] capture_later,
  output logic           correlate_start,

  output logic           running,
  output logic           busy,
  // one register copy of busy for each element's release selection
  output logic [ELEMENTS-1:0] element_busy,
  output logic           solve_start,
  output engine_status_t status
);

  localparam logic [2:0] START_DELAY = 3'd6;

  logic       capture_sample;

  settings_t  run_settings;
  logic       settings_clock;
  logic       solve_settings_clock;
  logic       armed;
  logic       solving;
  logic       meas_done;
  logic       edge_peak;
  logic       align_error;
  logic       clip;
  logic       divider_lsb;
  logic [2:0] start_countdown;
  logic       round_pending;
  logic       round_done;
  logic       timeline_on;
  logic [9:0] probe_index;
  logic       awaiting_result;
  logic       solve_issued;
  logic [9:0] offset;

  // run settings, frozen at START
  pac_clock_gate u_settings_gate (
    .clk_in     (clk_smp),
    .enable     (cmd_start),
    .test_enable(scan_en),
    .clk_out    (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      run_settings <= '0;
    end else begin
      run_settings <= settings;
    end
  end

  assign run_seed           = run_settings.seed;
  assign run_capture_offset = run_settings.capture_offset;
  assign run_lag_base       = run_settings.lag_base;

  assign offset          = {4'd0, run_settings.capture_offset};
  assign round_done      = awaiting_result && result_written && result_last;

  // run state
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      armed       <= 1'b0;
      running     <= 1'b0;
      solving     <= 1'b0;
      meas_done   <= 1'b0;
      edge_peak   <= 1'b0;
      align_error <= 1'b0;
      clip        <= 1'b0;
    end else begin
      if (cmd_start) begin
        armed <= 1'b1;
      end else if (release_frame) begin
        armed <= 1'b0;
      end

      if (armed && release_frame) begin
        running <= 1'b1;
      end else if (round_done && round_index == 5'd31) begin
        running <= 1'b0;
      end

      if (running && round_done && round_index == 5'd31) begin
        solving <= 1'b1;
      end else if (solve_done) begin
        solving <= 1'b0;
      end

      if (cmd_start) begin
        meas_done <= 1'b0;
      end else if (running && round_done && round_index == 5'd31) begin
        meas_done <= 1'b1;
      end

      if (cmd_start) begin
        edge_peak   <= 1'b0;
        align_error <= 1'b0;
        clip        <= 1'b0;
      end else begin
        edge_peak   <= edge_peak || edge_peak_found;
        align_error <= align_error || align_error_found;
        clip        <= clip || clip_found;
      end
    end
  end

  assign busy = running || solving;

  // busy's next value, from the same terms as the run state above, loaded into one register for
  // each element's configuration banks. busy itself is the OR of two registers and reached every
  // element's release selection through one tree across the core (place-22: the sequencer's
  // running register to lane 4's release bank, -0.50 ns at placement).
  logic running_next;
  logic solving_next;

  assign running_next = (armed && release_frame) || (running && !(round_done && round_index == 5'd31));
  assign solving_next = (running && round_done && round_index == 5'd31) || (solving && !solve_done);

  pac_register_copies #(.COPIES(ELEMENTS)) u_busy_copies (
    .clk  (clk_smp),
    .rst_n(rst_smp_n),
    .d    (running_next || solving_next),
    .q    (element_busy)
  );

  assert property (@(posedge clk_smp) disable iff (!rst_smp_n) element_busy == {ELEMENTS{busy}});

  // Each capture buffer flags the round's first sample from a register of its own, loaded with
  // whether the next index is not 0 (route-14: the shared decode of capture_index reached the odd
  // buffers through one buffer across the core, -0.417 ns). It is stored inverted so that it
  // resets with the index.
  pac_register_copies #(.COPIES(ELEMENTS)) u_later_copies (
    .clk  (clk_smp),
    .rst_n(rst_smp_n),
    .d    (capture_sample && capture_index != 9'd511),
    .q    (capture_later)
  );

  assert property (@(posedge clk_smp) disable iff (!rst_smp_n) capture_later == {ELEMENTS{capture_index != 9'd0}});

  // Each capture buffer's two clock gates take their enables from registers of its own, loaded
  // with the next values of capture_sample and capture_index[0] (route-17: capture_sample
  // reached the sixteen gates through one buffer tree across both pair rows, -0.412 ns, and a
  // gate's clock pin sits ahead of the registers' leaves in the tree). The next values repeat
  // the terms of the timeline process below; the assertions compare the copies with it.
  logic timeline_start;
  logic capture_sample_next;
  logic capture_odd_next;

  assign timeline_start = round_pending && divider_lsb != offset[0];

  always_comb begin
    capture_sample_next = capture_sample;
    if (!timeline_start && timeline_on) begin
      if (probe_index == offset + 10'd2) begin
        capture_sample_next = 1'b1;
      end
      if (probe_index == offset + 10'd514) begin
        capture_sample_next = 1'b0;
      end
    end
  end

  assign capture_odd_next = capture_sample && !capture_index[0];

  pac_register_copies #(.COPIES(ELEMENTS)) u_even_copies (
    .clk  (clk_smp),
    .rst_n(rst_smp_n),
    .d    (capture_sample_next && !capture_odd_next),
    .q    (capture_even)
  );

  pac_register_copies #(.COPIES(ELEMENTS)) u_odd_copies (
    .clk  (clk_smp),
    .rst_n(rst_smp_n),
    .d    (capture_sample_next && capture_odd_next),
    .q    (capture_odd)
  );

  assert property (@(posedge clk_smp) disable iff (!rst_smp_n)
    capture_even == {ELEMENTS{capture_sample && !capture_index[0]}});
  assert property (@(posedge clk_smp) disable iff (!rst_smp_n)
    capture_odd == {ELEMENTS{capture_sample && capture_index[0]}});

  // The capture is packed into SRAM words on clk_smp2, so a round starts only on the divider
  // phase that puts every odd capture sample in a cycle that ends on a rising clk_smp2 edge.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      divider_lsb     <= 1'b0;
      start_countdown <= '0;
      round_pending   <= 1'b0;
      round_index     <= '0;
      round_tone_step <= '0;
      probe_load      <= 1'b0;
    end else begin
      divider_lsb <= !divider_lsb;

      if (armed && release_frame) begin
        start_countdown <= START_DELAY;
      end else if (start_countdown != 3'd0) begin
        start_countdown <= start_countdown - 3'd1;
      end

      if (cmd_start) begin
        round_index <= '0;
      end else if (round_done && round_index != 5'd31) begin
        round_index <= round_index + 5'd1;
      end

      case (round_index[4:3])
        2'd0:    round_tone_step <= run_settings.tone_step[0];
        2'd1:    round_tone_step <= run_settings.tone_step[1];
        2'd2:    round_tone_step <= run_settings.tone_step[2];
        default: round_tone_step <= run_settings.tone_step[3];
      endcase

      if (start_countdown == 3'd1 || (round_done && round_index != 5'd31)) begin
        round_pending <= 1'b1;
      end else if (round_pending && divider_lsb != offset[0]) begin
        round_pending <= 1'b0;
      end

      probe_load <= round_pending && divider_lsb != offset[0];
    end
  end

  // round timeline, probe_index counts from the probe_load cycle
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      timeline_on     <= 1'b0;
      probe_index     <= '0;
      probe_on        <= 1'b0;
      capture_sample  <= 1'b0;
      capture_index   <= '0;
      correlate_start <= 1'b0;
      awaiting_result <= 1'b0;
    end else begin
      if (round_pending && divider_lsb != offset[0]) begin
        timeline_on <= 1'b1;
        probe_index <= '0;
        probe_on    <= 1'b1;
      end else if (timeline_on) begin
        probe_index <= probe_index + 10'd1;
        if (probe_index == offset + 10'd511) begin
          probe_on <= 1'b0;
        end
        if (probe_index == offset + 10'd2) begin
          capture_sample <= 1'b1;
        end
        if (probe_index == offset + 10'd514) begin
          capture_sample <= 1'b0;
        end
        if (probe_index == offset + 10'd515) begin
          correlate_start <= 1'b1;
        end
        if (probe_index == offset + 10'd517) begin
          correlate_start <= 1'b0;
          timeline_on     <= 1'b0;
        end
      end

      if (capture_sample) begin
        capture_index <= capture_index + 9'd1;
      end else begin
        capture_index <= '0;
      end

      if (timeline_on && probe_index == offset + 10'd517) begin
        awaiting_result <= 1'b1;
      end else if (round_done) begin
        awaiting_result <= 1'b0;
      end
    end
  end

  // solver start, one clk_smp4 cycle
  always_ff @(posedge clk_smp4 or negedge rst_smp4_n) begin
    if (!rst_smp4_n) begin
      solve_issued <= 1'b0;
      solve_start  <= 1'b0;
    end else begin
      solve_issued <= solving;
      solve_start  <= solving && !solve_issued;
    end
  end

  // The solver works from its own clk_smp4 copy of the settings, taken at the edge that
  // raises solve_start. Its paths from the settings then start at clk_smp4 registers.
  pac_clock_gate u_solve_settings_gate (
    .clk_in     (clk_smp4),
    .enable     (solving && !solve_issued),
    .test_enable(scan_en),
    .clk_out    (solve_settings_clock)
  );

  always_ff @(posedge solve_settings_clock or negedge rst_smp4_n) begin
    if (!rst_smp4_n) begin
      solve_settings <= '0;
    end else begin
      solve_settings <= run_settings;
    end
  end

  always_comb begin
    status                  = '0;
    status.armed            = armed;
    status.running          = running;
    status.meas_done        = meas_done;
    status.solving          = solving;
    status.edge_peak        = edge_peak;
    status.align_error      = align_error;
    status.clip             = clip;
  end

  // correlate_start changes only on falling clk_smp2 edges, so one clk_smp2 edge sees it
  assert property (@(posedge clk_smp) !(timeline_on && !divider_lsb &&
                                        (probe_index == offset + 10'd515 || probe_index == offset + 10'd517)));

  // the AHB slave refuses START while a run is armed or in progress
  assert property (@(posedge clk_smp) !(cmd_start && (armed || running || solving)));

endmodule
