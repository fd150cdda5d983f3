module pac_lane
  import pac_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [9:0]   rx_in_i,
  input  logic [9:0]   rx_in_q,
  input  logic         rx_in_valid,
  input  logic [9:0]   tx_in_i,
  input  logic [9:0]   tx_in_q,
  input  logic         tx_in_valid,

  // release from the marker distribution, and the new frame's direction
  input  logic         release_frame,
  input  logic         release_tx,
  input  element_cfg_t cfg,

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

  logic [20:0] rx_word;
  logic [20:0] tx_word;
  logic        transmit;
  logic [7:0]  cosine;
  logic [7:0]  sine;
  logic        settings_clock;
  logic        flush;
  logic        select_transmit;
  logic [20:0] fifo_in;
  logic [20:0] fifo_out;
  logic [3:0]  release_delay;
  logic [7:0]  release_cosine;
  logic [7:0]  release_sine;
  logic [20:0] rotated;
  logic        rx_take;
  logic        tx_take;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_word <= '0;
      tx_word <= '0;
    end else begin
      rx_word <= {rx_in_valid, rx_in_q, rx_in_i};
      tx_word <= {tx_in_valid, tx_in_q, tx_in_i};
    end
  end

  assign capture_word = rx_word;

  // settings of the new frame
  assign release_delay  = release_tx ? cfg.tx_delay : cfg.rx_delay;
  assign release_cosine = release_tx ? cfg.tx_cos : cfg.rx_cos;
  assign release_sine   = release_tx ? cfg.tx_sin : cfg.rx_sin;

  pac_clock_gate u_settings_gate (
    .clk_in     (clk),
    .enable     (release_frame),
    .test_enable(scan_en),
    .clk_out    (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      transmit <= 1'b0;
      cosine   <= ELEMENT_CFG_RESET.rx_cos;
      sine     <= ELEMENT_CFG_RESET.rx_sin;
    end else begin
      transmit <= release_tx;
      cosine   <= release_cosine;
      sine     <= release_sine;
    end
  end

  // the sample in the input register during the release cycle is the new frame's first
  assign flush           = release_frame & (release_tx != transmit);
  assign select_transmit = release_frame ? release_tx : transmit;
  assign fifo_in         = select_transmit ? tx_word : rx_word;

  pac_align_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .word_in      (fifo_in),
    .release_frame(release_frame),
    .release_delay(release_delay),
    .flush        (flush),
    .word_out     (fifo_out)
  );

  pac_rotator u_rotator (
    .clk     (clk),
    .rst_n   (rst_n),
    .flush   (flush),
    .word_in (fifo_out),
    .cosine  (cosine),
    .sine    (sine),
    .word_out(rotated)
  );

  // output registers, invalid words leave as zero
  assign rx_take = rotated[20] & !transmit & !flush;
  assign tx_take = rotated[20] & transmit & !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_out_valid <= 1'b0;
      rx_out_q     <= '0;
      rx_out_i     <= '0;
    end else begin
      rx_out_valid <= rx_take;
      rx_out_q     <= rx_take ? rotated[19:10] : 10'd0;
      rx_out_i     <= rx_take ? rotated[9:0] : 10'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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

  // the port of the other direction stays quiet
  assert property (@(posedge clk) disable iff (!rst_n) !(rx_out_valid && transmit));
  assert property (@(posedge clk) disable iff (!rst_n) rx_out_valid || (rx_out_i == 10'd0 && rx_out_q == 10'd0));
  assert property (@(posedge clk) disable iff (!rst_n) tx_out_valid || (tx_out_i == 10'd0 && tx_out_q == 10'd0));

endmodule
