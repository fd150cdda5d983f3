module pac_beam_sum_tb;

  localparam int CYCLES = 3000;
  localparam int NEVER = 1 << 30;

  logic         clk = 1'b0;
  logic         rst_port_n = 1'b1;
  logic         rst_n;
  logic [191:0] pt_in = '0;
  logic [191:0] pt_out;

  // the top level's clk_smp reset synchronizer, which drives the unit's reset
  pac_reset_sync u_port_reset (
    .clk        (clk),
    .rst_async_n(rst_port_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_n),
    .rst_func_n ()
  );

  pac_beam_sum u_beam_sum (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .pt_in    (pt_in),
    .pt_out   (pt_out)
  );

  logic [191:0] history [CYCLES + 8];
  int           cycle = 0;
  int           edges_out_of_reset = 0;
  int           first_input = NEVER;
  int           errors = 0;
  int           resets = 0;
  int           checked_starts = 0;
  bit           checking = 1'b0;

  always #5 clk = !clk;

  function automatic logic [191:0] random_word();
    logic [191:0] word;
    for (int k = 0; k < 6; k++) begin
      word[32*k +: 32] = $urandom;
    end
    return word;
  endfunction

  // Port cycle c closes at the rising edge that samples its input. After rst_port_n rises, the
  // stages take pt_in from the cycle that closes at the fifth edge.
  always @(negedge rst_port_n) begin
    edges_out_of_reset = 0;
    first_input        = NEVER;
  end

  always @(posedge clk) begin
    history[cycle] = pt_in;
    if (!rst_port_n) begin
      edges_out_of_reset = 0;
      first_input        = NEVER;
    end else begin
      edges_out_of_reset++;
      if (edges_out_of_reset == 5) first_input = cycle;
    end
    cycle++;
  end

  // pt_out in cycle q is pt_in of cycle q - 2 from the first input on, and 0 before it
  always @(negedge clk) begin : check
    logic [191:0] expected;
    int q;
    q = cycle;
    if (checking) begin
      expected = (rst_port_n && q - 2 >= first_input) ? history[q - 2] : '0;
      if (q - 2 == first_input) checked_starts++;
      if (pt_out !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d, %0d edges after the reset: pt_out %h, expected %h", q, edges_out_of_reset, pt_out,
                   expected);
        end
      end
    end
    pt_in = random_word();
  end

  // resets of different lengths, released at different points of the clock period
  task automatic port_reset(real low_ns);
    rst_port_n = 1'b0;
    resets++;
    #1;
    if (pt_out !== '0) begin
      errors++;
      $display("cycle %0d: reset did not clear pt_out", cycle);
    end
    #(low_ns - 1.0);
    rst_port_n = 1'b1;
  endtask

  initial begin
    real lengths [5] = '{23.0, 7.0, 11.0, 38.0, 3.0};
    real phases [5] = '{1.0, 3.0, 7.0, 9.0, 6.0};
    #1;
    port_reset(22.0);
    checking = 1'b1;
    for (int k = 0; k < 5; k++) begin
      while (cycle < 500 * (k + 1)) @(negedge clk);
      #(phases[k]);
      port_reset(lengths[k]);
    end
    while (cycle < CYCLES) @(negedge clk);

    if (checked_starts != resets) begin
      errors++;
      $display("first input checked after %0d of %0d resets", checked_starts, resets);
    end
    if (errors == 0) begin
      $display("UNIT PASS pac_beam_sum, %0d resets", resets);
    end else begin
      $display("UNIT FAIL pac_beam_sum: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
