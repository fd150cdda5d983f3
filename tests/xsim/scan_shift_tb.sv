`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARKER_BITS = 16;
  localparam int TAIL_BITS = 64;
  localparam real PERIOD = 40.0;

  logic         clk_smp = 1'b0;
  logic         rst_smp_n = 1'b1;
  logic [79:0]  rx_in_i = '0;
  logic [79:0]  rx_in_q = '0;
  logic [7:0]   rx_in_valid = '0;
  wire  [79:0]  tx_out_i;
  wire  [79:0]  tx_out_q;
  wire  [7:0]   tx_out_valid;
  wire  [23:0]  lo_phase;
  wire          lo_clk;
  logic [79:0]  tx_in_i = '0;
  logic [79:0]  tx_in_q = '0;
  logic [7:0]   tx_in_valid = '0;
  wire  [79:0]  rx_out_i;
  wire  [79:0]  rx_out_q;
  wire  [7:0]   rx_out_valid;
  logic [191:0] pt_in = '0;
  wire  [191:0] pt_out;
  logic         frame_marker = 1'b0;
  logic         frame_tx = 1'b0;
  logic         hclk = 1'b0;
  logic         ahb_hresetn = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic         ahb_hmastlock = 1'b0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hwdata = '0;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  masthead_pac dut (
    .clk_smp      (clk_smp),
    .rst_smp_n    (rst_smp_n),
    .rx_in_i      (rx_in_i),
    .rx_in_q      (rx_in_q),
    .rx_in_valid  (rx_in_valid),
    .tx_out_i     (tx_out_i),
    .tx_out_q     (tx_out_q),
    .tx_out_valid (tx_out_valid),
    .lo_phase     (lo_phase),
    .lo_clk       (lo_clk),
    .tx_in_i      (tx_in_i),
    .tx_in_q      (tx_in_q),
    .tx_in_valid  (tx_in_valid),
    .rx_out_i     (rx_out_i),
    .rx_out_q     (rx_out_q),
    .rx_out_valid (rx_out_valid),
    .pt_in        (pt_in),
    .pt_out       (pt_out),
    .frame_marker (frame_marker),
    .frame_tx     (frame_tx),
    .hclk         (hclk),
    .ahb_hresetn  (ahb_hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready   (ahb_hready),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int shifts [CHAINS];
  int invert [CHAINS];
  int longest;
  int errors = 0;

  // chain k carries a 16-bit marker with its own number, then a pseudo-random tail
  localparam int MAX_BITS = 65536;
  bit patterns [CHAINS][MAX_BITS];

  task automatic make_patterns();
    logic [15:0] marker;
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      marker = {8'hB4, 4'(chain), 4'(~chain)};
      state = 16'hACE1 ^ 16'(chain * 16'h1357);
      for (int position = 0; position < MAX_BITS; position++) begin
        if (position < MARKER_BITS) begin
          patterns[chain][position] = marker[MARKER_BITS - 1 - position];
        end else begin
          state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
          patterns[chain][position] = state[0];
        end
      end
    end
  endtask

  task automatic check_idle_outputs(string when);
    if (scan_out !== 8'h00) begin
      $display("FAIL scan_out is %b with test_mode low, %s", scan_out, when);
      errors++;
    end else begin
      $display("check scan_out low with test_mode low, %s", when);
    end
  endtask

  // scan_clk falls at the start of a cycle, so scan_in moves clear of both edges
  task automatic shift_cycle(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    #(0.1 * PERIOD);
    scan_in = bits;
    #(0.35 * PERIOD);
    seen = scan_out;
    #(0.05 * PERIOD);
    scan_clk = 1'b1;
    #(0.5 * PERIOD);
    scan_clk = 1'b0;
  endtask

  initial begin
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] seen;
    int cycles;
    int value;
    string seen_text;
    int matched [CHAINS];
    int first_error [CHAINS];
    int marker_at [CHAINS];
    logic [15:0] window [CHAINS];
    logic [15:0] expected_marker [CHAINS];

    make_patterns();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("shifts%0d=%%d", chain), value)) begin
        $display("FAIL no +shifts%0d given", chain);
        $finish;
      end
      shifts[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value;
      if (shifts[chain] > longest) begin
        longest = shifts[chain];
      end
      matched[chain] = 0;
      first_error[chain] = -1;
      marker_at[chain] = -1;
      window[chain] = 'x;
      for (int position = 0; position < MARKER_BITS; position++) begin
        expected_marker[chain][MARKER_BITS - 1 - position] = patterns[chain][position] ^ invert[chain][0];
      end
    end

    if (longest + MARKER_BITS + TAIL_BITS > MAX_BITS) begin
      $display("FAIL chain of %0d registers is longer than the bench's pattern", longest);
      $finish;
    end

    // functional mode first, with every register still unknown
    #(PERIOD);
    check_idle_outputs("before shift");
    scan_en = 1'b1;
    #(PERIOD);
    check_idle_outputs("scan_en high, test_mode low");

    // shift mode; the resets stay released because the tester drives them
    test_mode = 1'b1;
    #(PERIOD);

    // flush: each marker must leave after exactly the chain's shifts
    cycles = longest + MARKER_BITS + TAIL_BITS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = patterns[chain][cycle];
      end
      shift_cycle(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        window[chain] = {window[chain][14:0], seen[chain]};
        if (marker_at[chain] < 0 && window[chain] === expected_marker[chain]) begin
          marker_at[chain] = cycle - MARKER_BITS + 1;
        end
        if (cycle >= shifts[chain] && cycle < shifts[chain] + MARKER_BITS + TAIL_BITS) begin
          if (seen[chain] === (patterns[chain][cycle - shifts[chain]] ^ invert[chain][0])) begin
            matched[chain]++;
          end else if (first_error[chain] < 0) begin
            first_error[chain] = cycle;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (matched[chain] == MARKER_BITS + TAIL_BITS) begin
        $display("chain %0d, %0d shifts from the netlist, marker after %0d shifts, %0d bits matched", chain, shifts[chain], marker_at[chain], matched[chain]);
      end else begin
        seen_text = "marker never seen";
        if (marker_at[chain] >= 0) begin
          seen_text = $sformatf("marker after %0d shifts", marker_at[chain]);
        end
        $display("FAIL chain %0d, %0d shifts from the netlist, %s, first wrong bit at shift %0d (%0d of %0d matched)",
                 chain, shifts[chain], seen_text, first_error[chain], matched[chain], MARKER_BITS + TAIL_BITS);
        errors++;
      end
    end

    // fill every chain so that its output shows a one, then leave test mode
    for (int cycle = 0; cycle < longest + 2; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = ~invert[chain][0];
      end
      shift_cycle(bits, seen);
    end
    #(0.45 * PERIOD);
    if (scan_out !== 8'hFF) begin
      $display("FAIL scan_out is %b after filling the chains with ones", scan_out);
      errors++;
    end else begin
      $display("check scan_out high in test mode after filling the chains");
    end
    test_mode = 1'b0;
    #(0.25 * PERIOD);
    check_idle_outputs("chains full of ones, scan_en high");
    scan_en = 1'b0;
    #(0.25 * PERIOD);
    check_idle_outputs("chains full of ones, scan_en low");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
