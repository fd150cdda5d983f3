module pac_marker_tb;

  localparam int CYCLES = 5000;

  logic       clk;
  logic       rst_n;
  logic       frame_marker;
  logic       frame_tx;
  logic [7:0] lane_release_early;
  logic [7:0] lane_release_early_tx;
  logic [7:0] lane_release;
  logic [7:0] lane_release_tx;
  logic       release_frame;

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

  logic marker_history [CYCLES];
  logic tx_history     [CYCLES];
  int   cycle;
  int   errors;
  int   releases;
  int   close_pairs;
  int   last_marker;

  always #5 clk = !clk;

  initial begin
    clk          = 1'b0;
    rst_n        = 1'b1;
    frame_marker = 1'b0;
    frame_tx     = 1'b0;
    errors       = 0;
    releases     = 0;
    close_pairs  = 0;
    last_marker  = -100;
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      // a marker in cycle m is seen on every output during cycle m + 3
      if (cycle >= 3 && cycle != 2003) begin
        if (lane_release !== {8{marker_history[cycle-3]}} || release_frame !== marker_history[cycle-3]) begin
          errors++;
          $display("cycle %0d: release %b / %b, expected %b", cycle, lane_release, release_frame,
                   marker_history[cycle-3]);
        end
        if (marker_history[cycle-3] && lane_release_tx !== {8{tx_history[cycle-3]}}) begin
          errors++;
          $display("cycle %0d: release direction %b, expected %b", cycle, lane_release_tx, tx_history[cycle-3]);
        end
        if (marker_history[cycle-3]) begin
          releases++;
        end
      end else if (cycle < 3 && (lane_release !== '0 || release_frame !== 1'b0)) begin
        errors++;
        $display("cycle %0d: release out of reset", cycle);
      end

      // the early notice comes one cycle ahead, in cycle m + 2
      if (cycle >= 2 && cycle != 2002) begin
        if (lane_release_early !== {8{marker_history[cycle-2]}}) begin
          errors++;
          $display("cycle %0d: early release %b, expected %b", cycle, lane_release_early, marker_history[cycle-2]);
        end
        if (marker_history[cycle-2] && lane_release_early_tx !== {8{tx_history[cycle-2]}}) begin
          errors++;
          $display("cycle %0d: early release direction %b, expected %b", cycle, lane_release_early_tx,
                   tx_history[cycle-2]);
        end
      end else if (cycle < 2 && lane_release_early !== '0) begin
        errors++;
        $display("cycle %0d: early release out of reset", cycle);
      end

      // reset drops a marker in flight
      if (cycle == 2000) begin
        rst_n = 1'b0;
        #1;
        if (lane_release !== '0 || lane_release_tx !== '0 || release_frame !== 1'b0 || lane_release_early !== '0 ||
            lane_release_early_tx !== '0) begin
          errors++;
          $display("cycle %0d: reset did not clear the outputs", cycle);
        end
        rst_n = 1'b1;
      end

      frame_marker = ($urandom_range(0, 7) == 0);
      frame_tx     = 1'($urandom);
      if (cycle >= 1998 && cycle <= 2000) begin
        frame_marker = (cycle == 1999);
      end
      if (frame_marker && cycle - last_marker <= 3) begin
        close_pairs++;
      end
      if (frame_marker) begin
        last_marker = cycle;
      end
      marker_history[cycle] = frame_marker && !(cycle >= 1998 && cycle <= 2000);
      tx_history[cycle]     = frame_tx;
      @(negedge clk);
    end

    $display("releases %0d, markers within 3 cycles of the previous %0d", releases, close_pairs);
    if (releases < 300 || close_pairs < 50) begin
      errors++;
      $display("coverage too low");
    end

    if (errors == 0) begin
      $display("UNIT PASS pac_marker");
    end else begin
      $display("UNIT FAIL pac_marker: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
