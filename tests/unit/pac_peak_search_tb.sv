`timescale 1ns / 1ps

// Peak search against the specification's peak, magnitude and quality formulas, on crafted
// banks (ties, quality at and beyond 4095, zero others, an all-zero bank, full-scale sums) and
// random ones. Every search must take the same number of clk_smp4 cycles at every lane count.
module pac_peak_search_tb;

  parameter int LAG_LANES = 8;

  localparam int SUM_WIDTH = 20;
  localparam int CASES     = 400;
  // clk_smp4 edges from the one that takes the toggle to the one that raises write_request
  localparam int SEARCH_CYCLES = 14;

  logic clk_smp;
  logic clk_smp4;
  logic rst_n;
  int   cycle;

  logic [LAG_LANES-1:0][SUM_WIDTH-1:0] bank_real;
  logic [LAG_LANES-1:0][SUM_WIDTH-1:0] bank_imag;
  logic                                bank_toggle;
  logic [2:0]                          bank_receiver;
  logic [4:0]                          round_index;
  logic                                write_request;
  logic [7:0]                          write_address;
  logic [63:0]                         write_data;
  logic                                result_written;
  logic                                result_last;
  logic                                edge_peak_found;

  int errors;
  int checked;
  int saturated;
  int random_state;

  initial begin
    clk_smp  = 1'b0;
    clk_smp4 = 1'b0;
    cycle    = 0;
    forever begin
      #2.5;
      cycle    = cycle + 1;
      clk_smp  = 1'b1;
      clk_smp4 = (cycle % 4) == 0;
      #2.5;
      clk_smp = 1'b0;
      if ((cycle % 4) == 2) begin
        clk_smp4 = 1'b0;
      end
    end
  end

  pac_peak_search #(
    .LAG_LANES(LAG_LANES),
    .SUM_WIDTH(SUM_WIDTH)
  ) dut (
    .clk            (clk_smp4),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .bank_real      (bank_real),
    .bank_imag      (bank_imag),
    .bank_toggle    (bank_toggle),
    .bank_receiver  (bank_receiver),
    .round_index    (round_index),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .result_written (result_written),
    .result_last    (result_last),
    .edge_peak_found(edge_peak_found)
  );

  function automatic int random_value();
    random_state = random_state * 1103515245 + 12345;
    return random_state >>> 8;
  endfunction

  function automatic longint absolute(input logic [SUM_WIDTH-1:0] value);
    longint signed_value;
    signed_value = longint'($signed(value));
    return signed_value < 0 ? -signed_value : signed_value;
  endfunction

  task automatic search_and_check(input int receiver, input int round);
    longint magnitude [LAG_LANES];
    longint others;
    longint quality;
    int     peak;
    int     start;
    int     wait_cycles;
    logic [63:0] expected;

    for (int l = 0; l < LAG_LANES; l++) begin
      longint re;
      longint im;
      re           = absolute(bank_real[l]);
      im           = absolute(bank_imag[l]);
      magnitude[l] = re > im ? re + im / 2 : im + re / 2;
    end
    peak = 0;
    for (int l = 1; l < LAG_LANES; l++) begin
      if (magnitude[l] > magnitude[peak]) begin
        peak = l;
      end
    end
    others = 0;
    for (int l = 0; l < LAG_LANES; l++) begin
      if (l != peak) begin
        others += magnitude[l];
      end
    end
    if (magnitude[peak] == 0) begin
      quality = 0;
    end else if (others == 0) begin
      quality = 4095;
    end else begin
      quality = 16 * magnitude[peak] * (LAG_LANES - 1) / others;
    end
    if (quality >= 4095) begin
      quality = 4095;
      saturated++;
    end
    expected = {24'($signed(bank_real[peak])), 24'($signed(bank_imag[peak])), 4'(peak), 12'(quality)};

    // the bank changes on a clk_smp edge, the toggle one cycle later away from clk_smp4 edges
    bank_receiver = 3'(receiver);
    round_index   = 5'(round);
    while ((cycle % 4) != 1) begin
      @(negedge clk_smp);
    end
    bank_toggle = !bank_toggle;
    start       = cycle;
    wait_cycles = 0;
    while (!write_request) begin
      @(negedge clk_smp);
      wait_cycles++;
      if (wait_cycles > 100) begin
        break;
      end
    end
    if ((cycle - start + 3) / 4 != SEARCH_CYCLES) begin
      $display("ERROR search took %0d clk_smp4 cycles, not %0d", (cycle - start + 3) / 4, SEARCH_CYCLES);
      errors++;
    end
    if (write_data != expected || write_address != {5'(round), 3'(receiver)}) begin
      $display("ERROR bank %0d: %h at %0d, expected %h", checked, write_data, write_address, expected);
      errors++;
    end
    if (edge_peak_found != (peak == 0 || peak == LAG_LANES - 1)) begin
      $display("ERROR edge peak flag for peak %0d", peak);
      errors++;
    end
    while (!result_written) begin
      @(negedge clk_smp);
    end
    if (result_last != (receiver == 7)) begin
      $display("ERROR result_last for receiver %0d", receiver);
      errors++;
    end
    checked++;
    repeat (8) @(negedge clk_smp);
  endtask

  task automatic clear_bank();
    bank_real = '0;
    bank_imag = '0;
  endtask

  initial begin
    errors        = 0;
    checked       = 0;
    saturated     = 0;
    random_state  = 7;
    rst_n         = 1'b0;
    bank_toggle   = 1'b0;
    bank_receiver = '0;
    round_index   = '0;
    clear_bank();
    repeat (9) @(negedge clk_smp);
    rst_n = 1'b1;
    repeat (9) @(negedge clk_smp);

    // all zero: peak at lag 0, quality 0
    search_and_check(7, 31);

    // one lag alone: quality 4095
    bank_imag[LAG_LANES - 2] = SUM_WIDTH'(1);
    search_and_check(6, 30);

    // quality just below, at and beyond the limit: m / one other lag of 16 (L-1)
    for (int peak_magnitude = 4094; peak_magnitude <= 4097; peak_magnitude++) begin
      clear_bank();
      bank_real[LAG_LANES / 2] = SUM_WIDTH'(-peak_magnitude);
      bank_imag[1]             = SUM_WIDTH'(16 * (LAG_LANES - 1));
      search_and_check(peak_magnitude % 8, 3);
    end

    // ties go to the lowest lag
    clear_bank();
    bank_real[LAG_LANES - 1] = SUM_WIDTH'(1000);
    bank_imag[2]             = SUM_WIDTH'(-1000);
    bank_real[4]             = SUM_WIDTH'(400);
    bank_imag[4]             = SUM_WIDTH'(800);
    search_and_check(2, 9);

    // full-scale sums on every lag
    for (int l = 0; l < LAG_LANES; l++) begin
      bank_real[l] = {1'b1, {(SUM_WIDTH - 1){1'b0}}};
      bank_imag[l] = {1'b0, {(SUM_WIDTH - 1){1'b1}}};
    end
    bank_real[LAG_LANES - 1] = {1'b0, {(SUM_WIDTH - 1){1'b1}}};
    search_and_check(5, 17);

    // random banks, some with one dominant lag
    for (int n = 0; n < CASES; n++) begin
      int scale;
      scale = 1 + (random_value() & 15);
      for (int l = 0; l < LAG_LANES; l++) begin
        bank_real[l] = SUM_WIDTH'(random_value() >>> scale);
        bank_imag[l] = SUM_WIDTH'(random_value() >>> scale);
      end
      if ((n % 3) == 0) begin
        bank_real[(random_value() & 32'h7fff) % LAG_LANES] = SUM_WIDTH'(random_value() >>> 4);
      end
      search_and_check(n % 8, n % 32);
    end

    $display("%0d banks checked, %0d with quality 4095", checked, saturated);
    if (errors == 0 && checked == CASES + 8) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
