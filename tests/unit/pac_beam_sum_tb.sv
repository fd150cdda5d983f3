module pac_beam_sum_tb;

  localparam int CYCLES = 3000;

  logic         clk;
  logic         rst_n;
  logic [191:0] pt_in;
  logic [191:0] pt_out;

  pac_beam_sum u_beam_sum (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .pt_in    (pt_in),
    .pt_out   (pt_out)
  );

  logic [191:0] history [CYCLES];
  int           cycle;
  int           errors;
  int           reset_cycle;

  always #5 clk = !clk;

  function automatic logic [191:0] random_word();
    logic [191:0] word;
    for (int k = 0; k < 6; k++) begin
      word[32*k +: 32] = $urandom;
    end
    return word;
  endfunction

  initial begin
    clk         = 1'b0;
    rst_n       = 1'b1;
    pt_in       = '0;
    errors      = 0;
    reset_cycle = 1500;
    #1;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      // pt_out in cycle c + 2 is pt_in of cycle c; both stages start from zero after reset, and the
      // unit's own reset synchronizer holds them for two cycles after rst_n rises
      if (cycle < 4 || (cycle > reset_cycle && cycle < reset_cycle + 5)) begin
        if (pt_out !== '0) begin
          errors++;
          $display("cycle %0d: pt_out %h after reset, expected 0", cycle, pt_out);
        end
      end else if (pt_out !== history[cycle-2]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: pt_out %h, expected %h", cycle, pt_out, history[cycle-2]);
        end
      end

      if (cycle == reset_cycle) begin
        rst_n = 1'b0;
        #1;
        if (pt_out !== '0) begin
          errors++;
          $display("cycle %0d: reset did not clear pt_out", cycle);
        end
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        @(negedge clk);
        continue;
      end

      pt_in          = random_word();
      history[cycle] = pt_in;
      @(negedge clk);
    end

    if (errors == 0) begin
      $display("UNIT PASS pac_beam_sum");
    end else begin
      $display("UNIT FAIL pac_beam_sum: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
