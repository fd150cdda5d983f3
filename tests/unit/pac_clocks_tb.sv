`timescale 1ns/1ps

module pac_clocks_tb;

  logic clk_smp = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode;
  logic rst_smp_n;
  logic clk_smp_root, clk_smp2_root, clk_smp4_root, hclk_root, lo_clk;
  logic rst_smp_sync_n, rst_smp2_sync_n, rst_smp4_sync_n;

  pac_clocks u_dut (.*);

  // every edge on a whole nanosecond, so that checks at half past see settled values
  always #5 clk_smp = !clk_smp;
  always #7 hclk = !hclk;
  always #20 scan_clk = !scan_clk;

  int errors = 0;
  int unknown_samples = 0;
  int test_counts = 0;
  bit test_checks = 1'b0;
  bit known_checks = 1'b0;

  // Icarus 13 misreads $isunknown of a concatenation, so the bits are reduced first
  function automatic bit unknown(logic [7:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("%0t: %s", $time, message);
  endtask

  // test mode: every root is scan_clk and every synchronizer passes the port
  always begin
    #0.5;
    if (test_checks) begin
      if (clk_smp_root !== scan_clk || clk_smp2_root !== scan_clk || clk_smp4_root !== scan_clk ||
          hclk_root !== scan_clk || lo_clk !== scan_clk)
        fail($sformatf("test mode roots %b%b%b%b, lo_clk %b, scan_clk %b", clk_smp_root, clk_smp2_root,
                       clk_smp4_root, hclk_root, lo_clk, scan_clk));
      if (rst_smp_sync_n !== rst_smp_n || rst_smp2_sync_n !== rst_smp_n || rst_smp4_sync_n !== rst_smp_n)
        fail($sformatf("test mode resets %b%b%b, rst_smp_n %b", rst_smp_sync_n, rst_smp2_sync_n,
                       rst_smp4_sync_n, rst_smp_n));
    end
    if (known_checks && unknown({clk_smp_root, clk_smp2_root, clk_smp4_root, hclk_root, lo_clk,
                                    rst_smp_sync_n, rst_smp2_sync_n, rst_smp4_sync_n}))
      fail($sformatf("an output is unknown: %b%b%b%b%b %b%b%b", clk_smp_root, clk_smp2_root, clk_smp4_root,
                     hclk_root, lo_clk, rst_smp_sync_n, rst_smp2_sync_n, rst_smp4_sync_n));
    #0.5;
  end

  // In test mode the divider counts on scan_clk whatever rst_smp_n does. A four-state start
  // leaves it unknown, which the roots must not show.
  logic [1:0] last_divider;
  always @(negedge scan_clk) begin
    if (test_checks) begin
      if (unknown(8'(u_dut.divider))) begin
        unknown_samples++;
      end else if (!unknown(8'(last_divider))) begin
        test_counts++;
        if (u_dut.divider !== last_divider - 2'd1)
          fail($sformatf("test mode divider %b after %b, rst_smp_n %b", u_dut.divider, last_divider, rst_smp_n));
      end
    end
    last_divider = u_dut.divider;
  end

  // rst_smp_n low for length clk_smp cycles, released off the edge
  task automatic functional_reset(int length, real offset);
    @(posedge clk_smp);
    #(offset);
    rst_smp_n = 1'b0;
    #1;
    if (rst_smp_sync_n !== 1'b0 || rst_smp2_sync_n !== 1'b0 || rst_smp4_sync_n !== 1'b0)
      fail("a synchronized reset is not asserted at once");
    if (clk_smp2_root !== 1'b0 || clk_smp4_root !== 1'b0)
      fail("divided clocks not cleared by rst_smp_n");
    repeat (length) @(posedge clk_smp);
    #(offset);
    rst_smp_n = 1'b1;
  endtask

  // Edge n after the release: the clk_smp synchronizer releases at edge 2, the divider counts
  // from edge 3, and the divided synchronizers release two of their own edges later.
  task automatic check_release(int edges);
    logic [1:0] expected;
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(posedge clk_smp);
      #2.5;
      expected = edge_count < 3 ? 2'b00 : 2'(-(edge_count - 2));
      if (u_dut.divider !== expected)
        fail($sformatf("edge %0d after the release: divider %b, expected %b", edge_count, u_dut.divider, expected));
      if (clk_smp2_root !== expected[0] || clk_smp4_root !== expected[1] || lo_clk !== expected[1])
        fail($sformatf("edge %0d after the release: clk_smp2 %b, clk_smp4 %b, lo_clk %b, expected %b",
                       edge_count, clk_smp2_root, clk_smp4_root, lo_clk, expected));
      if (clk_smp_root !== clk_smp || hclk_root !== hclk)
        fail("functional roots do not follow their ports");
      if (rst_smp_sync_n !== (edge_count >= 2) || rst_smp2_sync_n !== (edge_count >= 5) ||
          rst_smp4_sync_n !== (edge_count >= 7))
        fail($sformatf("edge %0d after the release: resets %b%b%b", edge_count, rst_smp_sync_n,
                       rst_smp2_sync_n, rst_smp4_sync_n));
    end
  endtask

  task automatic test_mode_sequence(int cycles);
    @(negedge scan_clk);
    test_mode = 1'b1;
    #1;
    test_checks = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      #3;
      rst_smp_n = (cycle % 7) >= 4;
    end
    @(negedge scan_clk);
    #3;
    rst_smp_n = 1'b1;
    test_checks = 1'b0;
  endtask

  initial begin
    test_mode = 1'b1;
    rst_smp_n = 1'b1;

    // test mode from power-up, no functional reset before it
    #1;
    known_checks = 1'b1;
    test_mode_sequence(24);

    // functional reset at several release phases
    @(negedge clk_smp);
    test_mode = 1'b0;
    known_checks = 1'b0;
    for (int trial = 0; trial < 5; trial++) begin
      functional_reset(4 + trial, 0.5 + trial * 2.0);
      check_release(20);
      known_checks = 1'b1;
    end

    // test mode entered from a counting divider, then back through a reset
    test_mode_sequence(32);
    @(negedge scan_clk);
    test_mode = 1'b0;
    functional_reset(4, 7.0);
    check_release(12);
    repeat (8) @(negedge clk_smp);

    $display("test mode: %0d divider counts checked, %0d samples with the divider unknown", test_counts,
             unknown_samples);
    if (test_counts < 20) fail("too few divider counts checked in test mode");
    if (errors == 0) begin
      $display("UNIT PASS pac_clocks");
    end else begin
      $display("UNIT FAIL pac_clocks: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("UNIT FAIL pac_clocks: watchdog");
    $fatal(1);
  end

endmodule
