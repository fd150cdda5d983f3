module pac_lane
  import pac_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic [9:0]   rx_in_i,
  input  logic [9:0]   rx_in_q,
  input  logic         rx_in_valid,
  input  logic [9:0]   tx_in_i,
  input  logic [9:0]   tx_in_q,
  input  logic         tx_in_valid,

  // release from the marker distribution, the same one cycle ahead, and the new frame's direction
  input  logic         release_early,
  input  logic         release_early_tx,
  input  logic         release_frame,
  input  logic         release_tx,
  // the LO code is not the lane's
  /* verilator lint_off UNUSEDSIGNAL */
  input  element_cfg_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  // cfg's receive and transmit delays are 0
  input  logic         cfg_rx_bypass,
  input  logic         cfg_tx_bypass,

  // probe override of the tx_out register during a run
  input  logic         probe_override,
  input  logic         probe_valid,
  input  logic [9:0]   probe_i,
  input  logic [9:0]   probe_q,

  output logic [9:0]   rx_out_i,
  output logic [9:0]   rx_out_q,
  output logic         rx_out_valid,
  output logic [9:0]   tx_out_i,
  output logic [9:0]   tx_out_q,
  output logic         tx_out_valid,

  // rx_in input register, {valid, q, i}, towards the capture buffer
  output logic [20:0]  capture_word
);

  // the assertions read the reset as well
  /* verilator lint_off SYNCASYNCNET */
  logic        rst_local_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [20:0] rx_word;
  logic [20:0] tx_word;
  logic        transmit;
  logic        settings_enable;
  logic        settings_clock;
  logic [20:0] fifo_in;
  logic [20:0] fifo_out;
  logic [19:0] fifo_copy;
  logic [7:0]  release_i_cosine;
  logic [7:0]  release_i_sine;
  logic [7:0]  release_q_cosine;
  logic [7:0]  release_q_sine;
  logic [20:0] rotated;
  logic        rx_take;
  logic        tx_take;

  logic        direction_word;
  logic        direction_fifo;
  logic        receive_settings;
  logic [3:0]  group_receive;
  logic        flush_fifo;
  logic        flush_pipe;

  // the reset tree of the whole lane starts here
  pac_reset_sync u_reset (
    .clk        (clk),
    .rst_async_n(rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_local_n)
  );

  // input registers
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      rx_word <= '0;
      tx_word <= '0;
    end else begin
      rx_word <= {rx_in_valid, rx_in_q, rx_in_i};
      tx_word <= {tx_in_valid, tx_in_q, tx_in_i};
    end
  end

  assign capture_word = rx_word;

  // Direction and flush for the release cycle are registered from the early notice, so that no
  // control of the FIFO or the output registers passes through logic in that cycle. The FIFO takes
  // its delay by a copy of the direction with few loads, and works out its read position for both
  // directions ahead of that selection. The rotator's flush has its own copy of the direction,
  // stored inverted because synthesis merges equal registers whatever their keep attribute.
  //
  // The direction has two register copies, one for the input selection and one for the FIFO's
  // read position, so that each sits by its own loads (route-13: lane 3's one register drove both,
  // and its path to the FIFO's read select crossed the lane through a 0.98 ns gate, -0.446 ns).
  logic [1:0] direction_copies;

  pac_register_copies #(.COPIES(2)) u_direction (
    .clk  (clk),
    .rst_n(rst_local_n),
    .d    (release_early ? release_early_tx : direction_word),
    .q    (direction_copies)
  );

  assign direction_word = direction_copies[0];
  assign direction_fifo = direction_copies[1];

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      flush_fifo <= 1'b0;
    end else begin
      flush_fifo <= release_early & (release_early_tx != direction_word);
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      receive_settings <= 1'b1;
      flush_pipe       <= 1'b0;
    end else begin
      if (release_early) begin
        receive_settings <= !release_early_tx;
      end
      flush_pipe <= release_early & (release_early_tx == receive_settings);
    end
  end

  // the sample in the input register during the release cycle is the new frame's first
  assign fifo_in = direction_word ? tx_word : rx_word;

  // The rotator takes its coefficients only at a release, one cycle after the early notice, so each
  // of its digit groups (I cosine, I sine, Q cosine, Q sine) selects by a copy of the notice's
  // direction that is loaded in every cycle, with no reset and no hold. A copy selects the eight
  // bits of one coefficient, and each selected bit goes to the registers of one group only. The
  // copies carry keep so that synthesis does not merge them.
  for (genvar group = 0; group < 4; group++) begin : g_group
    (* keep *)
    always_ff @(posedge clk) begin
      group_receive[group] <= !release_early_tx;
    end
  end

  // settings of the new frame
  assign release_i_cosine = group_receive[0] ? cfg.rx_cos : cfg.tx_cos;
  assign release_i_sine   = group_receive[1] ? cfg.rx_sin : cfg.tx_sin;
  assign release_q_cosine = group_receive[2] ? cfg.rx_cos : cfg.tx_cos;
  assign release_q_sine   = group_receive[3] ? cfg.rx_sin : cfg.tx_sin;

  // The gate stays open in reset. A simulator applies an asynchronous reset only on an edge, and a
  // reset that is already low at power-up gives none, so the settings would keep their start values.
  // The incoming reset opens it: it asserts with the local one and is released two cycles ahead of
  // it, while the registers are still held, and it is a small net where the local reset is the
  // lane's whole reset tree.
  assign settings_enable = release_frame | !rst_n;

  pac_clock_gate u_settings_gate (
    .clk_in     (clk),
    .enable     (settings_enable),
    .test_enable(scan_en),
    .clk_out    (settings_clock)
  );

  // the coefficient pair is held by the rotator on the same clock
  always_ff @(posedge settings_clock or negedge rst_local_n) begin
    if (!rst_local_n) begin
      transmit <= 1'b0;
    end else begin
      transmit <= release_tx;
    end
  end

  pac_align_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .scan_en      (scan_en),
    .word_in      (fifo_in),
    .release_frame(release_frame),
    .release_tx   (direction_fifo),
    .rx_delay     (cfg.rx_delay),
    .tx_delay     (cfg.tx_delay),
    .rx_bypass    (cfg_rx_bypass),
    .tx_bypass    (cfg_tx_bypass),
    .flush        (flush_fifo),
    .word_out     (fifo_out),
    .sample_copy  (fifo_copy)
  );

  pac_rotator u_rotator (
    .clk              (clk),
    .rst_n            (rst_local_n),
    .coefficient_clock(settings_clock),
    .next_i_cosine    (release_i_cosine),
    .next_i_sine      (release_i_sine),
    .next_q_cosine    (release_q_cosine),
    .next_q_sine      (release_q_sine),
    .flush            (flush_pipe),
    .word_in          (fifo_out),
    .sample_copy      (fifo_copy),
    .word_out         (rotated)
  );

  // output registers, invalid words leave as zero
  assign rx_take = rotated[20] & !transmit & !flush_pipe;
  assign tx_take = rotated[20] & transmit & !flush_pipe;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      rx_out_valid <= 1'b0;
      rx_out_q     <= '0;
      rx_out_i     <= '0;
    end else begin
      rx_out_valid <= rx_take;
      rx_out_q     <= rx_take ? rotated[19:10] : 10'd0;
      rx_out_i     <= rx_take ? rotated[9:0] : 10'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      tx_out_valid <= 1'b0;
      tx_out_q     <= '0;
      tx_out_i     <= '0;
    end else if (probe_override) begin
      tx_out_valid <= probe_valid;
      tx_out_q     <= probe_valid ? probe_q : 10'd0;
      tx_out_i     <= probe_valid ? probe_i : 10'd0;
    end else begin
      tx_out_valid <= tx_take;
      tx_out_q     <= tx_take ? rotated[19:10] : 10'd0;
      tx_out_i     <= tx_take ? rotated[9:0] : 10'd0;
    end
  end

  // controls registered ahead match the release they serve
  assert property (@(posedge clk) disable iff (!rst_local_n) !release_frame || (direction_word == release_tx && receive_settings != release_tx));
  assert property (@(posedge clk) disable iff (!rst_local_n) !release_frame || group_receive == {4{!release_tx}});
  assert property (@(posedge clk) disable iff (!rst_local_n) flush_fifo == (release_frame && release_tx != transmit));
  assert property (@(posedge clk) disable iff (!rst_local_n) flush_fifo == flush_pipe && direction_word != receive_settings);
  assert property (@(posedge clk) disable iff (!rst_local_n) direction_fifo == direction_word);

  // the port of the other direction stays quiet
  assert property (@(posedge clk) disable iff (!rst_local_n) !(rx_out_valid && transmit));
  assert property (@(posedge clk) disable iff (!rst_local_n) rx_out_valid || (rx_out_i == 10'd0 && rx_out_q == 10'd0));
  assert property (@(posedge clk) disable iff (!rst_local_n) tx_out_valid || (tx_out_i == 10'd0 && tx_out_q == 10'd0));

endmodule
