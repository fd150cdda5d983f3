module pac_capture (
  input  logic        clk_smp,
  input  logic        clk_smp2,
  input  logic        rst_smp_n,
  input  logic        rst_smp2_n,
  input  logic        scan_en,

  // the lane's rx input register, {valid, q, i}, and the shared sample count
  input  logic [20:0] capture_word,
  // the clock gates' enables, capture_sample with capture_index[0] low (even) or high (odd),
  // from registers of this buffer's own, and the stage's SRAM address, capture_index[8:1]
  input  logic        capture_even,
  input  logic        capture_odd,
  input  logic [7:0]  capture_address,
  // capture_index is not 0, from a register of this buffer's own
  input  logic        capture_later,

  // read port, driven by clk_smp2 registers
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [47:0] read_data
);

  logic        divider_lsb;
  logic        i_clip;
  logic        q_clip;
  logic [23:0] sample;
  logic        even_clock;
  logic        stage_clock;
  logic [23:0] even_sample;
  logic [47:0] stage_data;
  logic [7:0]  stage_address;
  logic        stage_write;
  logic        inverted_clock;
  logic        write_data_clock;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [47:0] sram_write_data;
  logic [47:0] sram_read_data;
  logic        read_issued;
  logic        read_data_clock;

  // sample with its flags
  assign i_clip = capture_word[9:0] == 10'h200 || capture_word[9:0] == 10'h1ff;
  assign q_clip = capture_word[19:10] == 10'h200 || capture_word[19:10] == 10'h1ff;
  assign sample = {!capture_later, q_clip, i_clip, capture_word};

  // word packing
  pac_clock_gate u_even_gate (
    .clk_in     (clk_smp),
    .enable     (capture_even),
    .test_enable(scan_en),
    .clk_out    (even_clock)
  );

  always_ff @(posedge even_clock) begin
    even_sample <= sample;
  end

  pac_clock_gate u_stage_gate (
    .clk_in     (clk_smp),
    .enable     (capture_odd),
    .test_enable(scan_en),
    .clk_out    (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data    <= {sample, even_sample};
    stage_address <= capture_address;
  end

  // The sequencer aligns the capture so that odd samples arrive in cycles that end on a
  // rising clk_smp2 edge. stage_write changes only on those edges, so it is stable at the
  // falling edge that loads the SRAM input registers.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      divider_lsb <= 1'b0;
      stage_write <= 1'b0;
    end else begin
      divider_lsb <= !divider_lsb;
      if (!divider_lsb) begin
        stage_write <= capture_odd;
      end
    end
  end

  // SRAM inputs on the falling clk_smp2 edge for hold at the macro
  pac_clock_inv u_inverter (
    .clk_in (clk_smp2),
    .clk_out(inverted_clock)
  );

  always_ff @(posedge inverted_clock or negedge rst_smp2_n) begin
    if (!rst_smp2_n) begin
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      sram_address <= '0;
    end else begin
      sram_enable <= stage_write || read_enable;
      sram_write  <= stage_write;
      if (stage_write) begin
        sram_address <= stage_address;
      end else begin
        sram_address <= read_address;
      end
    end
  end

  pac_clock_gate u_write_data_gate (
    .clk_in     (inverted_clock),
    .enable     (stage_write),
    .test_enable(scan_en),
    .clk_out    (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    sram_write_data <= stage_data;
  end

  pac_sram_256x48 u_buffer (
    .clk       (clk_smp2),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(sram_write_data),
    .read_data (sram_read_data)
  );

  // read data beside the macro
  always_ff @(posedge clk_smp2 or negedge rst_smp2_n) begin
    if (!rst_smp2_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= sram_enable && !sram_write;
    end
  end

  pac_clock_gate u_read_gate (
    .clk_in     (clk_smp2),
    .enable     (read_issued),
    .test_enable(scan_en),
    .clk_out    (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    read_data <= sram_read_data;
  end

  // odd samples arrive in cycles that end on a rising clk_smp2 edge
  assert property (@(posedge clk_smp) !(capture_odd && divider_lsb));

  // capture writes and reads never meet
  assert property (@(posedge inverted_clock) !(stage_write && read_enable));

endmodule
