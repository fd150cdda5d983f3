`timescale 1ns/1ps

module pac_ahb_slave_tb;
  import pac_pkg::*;

  localparam int LAG_LANES = 8;

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL          = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h008;
  localparam logic [11:0] ADDRESS_SEED          = 12'h00C;
  localparam logic [11:0] ADDRESS_TONE          = 12'h010;
  localparam logic [11:0] ADDRESS_CAPTURE       = 12'h020;
  localparam logic [11:0] ADDRESS_SOLVE         = 12'h024;
  localparam logic [11:0] ADDRESS_EXCLUDED_LOW  = 12'h028;
  localparam logic [11:0] ADDRESS_EXCLUDED_HIGH = 12'h02C;
  localparam logic [11:0] ADDRESS_ELEMENT       = 12'h040;
  localparam logic [11:0] ADDRESS_RX_PAIR       = 12'h060;
  localparam logic [11:0] ADDRESS_TX_PAIR       = 12'h080;
  localparam logic [11:0] ADDRESS_CAPSEL        = 12'h100;
  localparam logic [11:0] ADDRESS_CAPDATA_LOW   = 12'h104;
  localparam logic [11:0] ADDRESS_CAPDATA_HIGH  = 12'h108;
  localparam logic [11:0] ADDRESS_RESULT        = 12'h800;

  localparam int STATUS_ARMED            = 0;
  localparam int STATUS_RUNNING          = 1;
  localparam int STATUS_MEAS_DONE        = 2;
  localparam int STATUS_SOLVING          = 3;
  localparam int STATUS_SOLUTION_PENDING = 4;
  localparam int STATUS_APPLIED          = 5;
  localparam int STATUS_APPLY_PENDING    = 6;
  localparam int STATUS_SMP_READY        = 7;
  localparam int STATUS_EDGE_PEAK        = 8;

  // clocks and resets
  logic clk_smp = 1'b0;
  logic hclk = 1'b0;
  logic rst_smp_n = 1'b1;
  logic hresetn = 1'b1;

  always #2.7125 clk_smp = !clk_smp;

  initial begin
    #1.73;
    forever #5 hclk = !hclk;
  end

  logic clk_smp_root;
  logic clk_smp2_root;
  logic clk_smp4_root;
  logic hclk_root;
  logic lo_clk;
  logic rst_smp_sync_n;
  logic rst_smp2_sync_n;
  logic rst_smp4_sync_n;

  pac_clocks u_clocks (
    .clk_smp        (clk_smp),
    .hclk           (hclk),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .rst_smp_n      (rst_smp_n),
    .clk_smp_root   (clk_smp_root),
    .clk_smp2_root  (clk_smp2_root),
    .clk_smp4_root  (clk_smp4_root),
    .hclk_root      (hclk_root),
    .lo_clk         (lo_clk),
    .rst_smp_sync_n (rst_smp_sync_n),
    .rst_smp2_sync_n(rst_smp2_sync_n),
    .rst_smp4_sync_n(rst_smp4_sync_n)
  );

  // hclk views of the resets, as the top level makes them
  logic rst_smp_hclk_n;
  logic rst_smp_fabric_n;
  logic hresetn_step;
  logic hresetn_sampled;

  pac_reset_sync u_smp_reset_hclk (
    .clk        (hclk_root),
    .rst_async_n(rst_smp_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_smp_hclk_n)
  );

  pac_reset_sync #(
    .ASSERT_ON_CLOCK(1'b1)
  ) u_smp_reset_fabric (
    .clk        (hclk_root),
    .rst_async_n(rst_smp_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_smp_fabric_n)
  );

  pac_reset_step u_ahb_reset_step (
    .clk          (hclk_root),
    .rst_async_n  (hresetn),
    .test_mode    (1'b0),
    .rst_step_n   (hresetn_step),
    .rst_sampled_n(hresetn_sampled)
  );

  // bus
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // sample side
  logic                        cmd_start;
  logic                        cmd_apply;
  settings_t                   settings;
  element_cfg_t [ELEMENTS-1:0] sw_cfg;
  engine_status_t              status;
  logic [63:0]                 excluded_links = '0;
  logic [7:0]                  excluded_count = '0;
  logic                        solution_load = 1'b0;
  element_cfg_t [ELEMENTS-1:0] solution_cfg = '0;
  logic                        cap_req;
  logic [2:0]                  cap_buffer;
  logic [7:0]                  cap_word;
  logic                        cap_done;
  logic                        cap_error;
  logic [47:0]                 cap_data;
  logic                        res_req;
  logic [7:0]                  res_address;
  logic                        res_done;
  logic                        res_error;
  logic [63:0]                 res_data;

  pac_ahb_slave #(
    .LAG_LANES(LAG_LANES)
  ) dut (
    .hclk           (hclk_root),
    .hresetn        (hresetn),
    .hresetn_step   (hresetn_step),
    .hresetn_sampled(hresetn_sampled),
    .clk_smp        (clk_smp_root),
    .clk_smp2       (clk_smp2_root),
    .clk_smp4       (clk_smp4_root),
    .rst_smp_n      (rst_smp_sync_n),
    .rst_smp2_n     (rst_smp2_sync_n),
    .rst_smp4_n     (rst_smp4_sync_n),
    .rst_smp_async_n (rst_smp_hclk_n),
    .rst_smp_fabric_n(rst_smp_fabric_n),
    .scan_en        (1'b0),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hreadyout),
    .hwdata         (hwdata),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .cmd_start      (cmd_start),
    .cmd_apply      (cmd_apply),
    .settings       (settings),
    .sw_cfg         (sw_cfg),
    .status         (status),
    .excluded_links (excluded_links),
    .excluded_count (excluded_count),
    .solution_load  (solution_load),
    .solution_cfg   (solution_cfg),
    .cap_req        (cap_req),
    .cap_buffer     (cap_buffer),
    .cap_word       (cap_word),
    .cap_done       (cap_done),
    .cap_error      (cap_error),
    .cap_data       (cap_data),
    .res_req        (res_req),
    .res_address    (res_address),
    .res_done       (res_done),
    .res_error      (res_error),
    .res_data       (res_data)
  );

  int failures = 0;
  bit checking = 0;

  task automatic fail(input string message);
    if (!checking) begin
      return;
    end
    failures++;
    $display("%0t FAIL %s", $time, message);
  endtask

  // engine and lane configuration model
  logic model_armed;
  logic model_running;
  logic model_meas_done;
  logic model_solving;
  logic model_solution_pending;
  logic model_applied;
  logic model_apply_pending;
  logic model_edge_peak;
  logic release_now = 1'b0;
  logic run_begin_late;
  logic solving_drop = 1'b0;
  // engine variants: RUNNING one cycle after ARMED falls, SOLVING falling with the solver's pulse
  bit   stagger = 0;
  logic rounds_end_now = 1'b0;
  logic solution_load_previous;
  logic memory_busy;
  settings_t                   settings_at_start;
  element_cfg_t [ELEMENTS-1:0] next_cfg_model;
  element_cfg_t [ELEMENTS-1:0] apply_history[$];
  int start_pulses = 0;
  int apply_pulses = 0;

  assign status = '{
    clip:             1'b0,
    align_error:      1'b0,
    edge_peak:        model_edge_peak,
    apply_pending:    model_apply_pending,
    applied:          model_applied,
    solution_pending: model_solution_pending,
    solving:          model_solving,
    meas_done:        model_meas_done,
    running:          model_running,
    armed:            model_armed
  };

  assign memory_busy = model_running || model_solving;

  always @(posedge clk_smp_root or negedge rst_smp_sync_n) begin
    if (!rst_smp_sync_n) begin
      model_armed            <= 1'b0;
      model_running          <= 1'b0;
      model_meas_done        <= 1'b0;
      model_solving          <= 1'b0;
      model_solution_pending <= 1'b0;
      model_applied          <= 1'b0;
      model_apply_pending    <= 1'b0;
      model_edge_peak        <= 1'b0;
      solution_load_previous <= 1'b0;
      run_begin_late         <= 1'b0;
    end else begin
      solution_load_previous <= solution_load;
      run_begin_late         <= 1'b0;
      if (run_begin_late) begin
        model_running <= 1'b1;
      end
      if (solving_drop) begin
        model_solving <= 1'b0;
      end
      if (cmd_start) begin
        if (model_armed || model_running || model_solving) begin
          fail("cmd_start reached a busy engine");
        end
        model_armed       <= 1'b1;
        model_meas_done   <= 1'b0;
        model_edge_peak   <= 1'b0;
        settings_at_start <= settings;
        start_pulses++;
      end
      if (cmd_apply) begin
        if (model_armed || model_running || model_solving || model_solution_pending) begin
          fail("cmd_apply reached a locked configuration");
        end
        model_apply_pending <= 1'b1;
        next_cfg_model      <= sw_cfg;
        apply_history.push_back(sw_cfg);
        apply_pulses++;
      end
      if (release_now && !model_running && !model_solving) begin
        if (model_solution_pending) begin
          model_solution_pending <= 1'b0;
          model_applied          <= 1'b1;
        end else if (model_apply_pending) begin
          model_apply_pending <= 1'b0;
        end
        if (model_armed) begin
          model_armed <= 1'b0;
          if (stagger) begin
            run_begin_late <= 1'b1;
          end else begin
            model_running <= 1'b1;
          end
        end
      end
      if (rounds_end_now) begin
        model_running   <= 1'b0;
        model_meas_done <= 1'b1;
        model_edge_peak <= 1'b1;
        model_solving   <= 1'b1;
      end
      if (solution_load && !solution_load_previous) begin
        model_solving          <= 1'b0;
        model_solution_pending <= 1'b1;
        model_applied          <= 1'b0;
      end
      // an AHB reset alone returns the settings to their reset values; the engine keeps its copy
      if (!hresetn) begin
        settings_at_start <= settings;
      end else if ((model_armed || model_running || model_solving) && settings != settings_at_start) begin
        fail("settings moved during a run");
      end
    end
  end

  // capture buffer model
  function automatic logic [47:0] capture_pattern(input logic [2:0] buffer, input logic [7:0] word);
    return {8'hC0 ^ word, 5'd0, buffer, 16'h5A00 | 16'(word), 5'd0, buffer, word};
  endfunction

  logic       capture_pending;
  int         capture_delay;
  logic [2:0] capture_buffer_taken;
  logic [7:0] capture_word_taken;
  logic       capture_refused;

  // the read data registers beside the memories have no reset, so the model's keep theirs too
  always @(posedge clk_smp2_root or negedge rst_smp2_sync_n) begin
    if (!rst_smp2_sync_n) begin
      cap_done        <= 1'b0;
      cap_error       <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      cap_done <= 1'b0;
      if (cap_req) begin
        if (capture_pending) begin
          fail("cap_req while a capture read is in progress");
        end
        capture_pending      <= 1'b1;
        capture_delay        <= $urandom_range(0, 3);
        capture_buffer_taken <= cap_buffer;
        capture_word_taken   <= cap_word;
        capture_refused      <= memory_busy;
        cap_data             <= 48'hDEAD_DEAD_DEAD;
      end else if (capture_pending) begin
        if (capture_delay == 0) begin
          capture_pending <= 1'b0;
          cap_done        <= 1'b1;
          cap_error       <= capture_refused;
          cap_data        <= capture_pattern(capture_buffer_taken, capture_word_taken);
        end else begin
          capture_delay <= capture_delay - 1;
        end
      end
    end
  end

  // result memory model
  function automatic logic [63:0] result_pattern(input logic [7:0] address);
    return {24'hC0DE00, address, 24'h00A500, ~address};
  endfunction

  logic       result_pending;
  int         result_delay;
  logic [7:0] result_address_taken;
  logic       result_refused;
  int         result_requests = 0;

  always @(posedge clk_smp4_root or negedge rst_smp4_sync_n) begin
    if (!rst_smp4_sync_n) begin
      res_done       <= 1'b0;
      res_error      <= 1'b0;
      result_pending <= 1'b0;
    end else begin
      res_done <= 1'b0;
      if (res_req) begin
        if (result_pending) begin
          fail("res_req while a result read is in progress");
        end
        result_requests++;
        result_pending       <= 1'b1;
        result_delay         <= $urandom_range(0, 2);
        result_address_taken <= res_address;
        result_refused       <= memory_busy;
        res_data             <= 64'hDEAD_DEAD_DEAD_DEAD;
      end else if (result_pending) begin
        if (result_delay == 0) begin
          result_pending <= 1'b0;
          res_done       <= 1'b1;
          res_error      <= result_refused;
          res_data       <= result_pattern(result_address_taken);
        end else begin
          result_delay <= result_delay - 1;
        end
      end
    end
  end

  // engine events
  task automatic frame_release();
    @(posedge clk_smp_root);
    #0.1;
    release_now = 1'b1;
    @(posedge clk_smp_root);
    #0.1;
    release_now = 1'b0;
  endtask

  task automatic end_rounds();
    @(posedge clk_smp_root);
    #0.1;
    rounds_end_now = 1'b1;
    @(posedge clk_smp_root);
    #0.1;
    rounds_end_now = 1'b0;
  endtask

  task automatic end_solve(input element_cfg_t [ELEMENTS-1:0] cfg, input logic [63:0] links, input logic [7:0] count);
    if (stagger) begin
      do begin
        @(posedge clk_smp_root);
        #0.1;
      end while (u_clocks.divider != 2'b00);
      solving_drop = 1'b1;
    end
    @(posedge clk_smp4_root);
    #0.1;
    solving_drop   = 1'b0;
    solution_load  = 1'b1;
    solution_cfg   = cfg;
    excluded_links = links;
    excluded_count = count;
    // the solver's pulse also ends when a sample reset stops the divided clock
    fork
      @(posedge clk_smp4_root);
      @(negedge rst_smp_n);
    join_any
    disable fork;
    #0.1;
    solution_load = 1'b0;
  endtask

  // AHB-Lite master: transfers are queued and run back to back
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    bit          done;
    bit          error;
    int          waits;
    int          error_first_cycles;
    bit          shape_bad;
    logic [31:0] read_data;
  } transfer_t;

  transfer_t queue[$];

  function automatic transfer_t make_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'b010);
    transfer_t t;
    t.write              = write;
    t.address            = address;
    t.data               = data;
    t.size               = size;
    t.done               = 0;
    t.error              = 0;
    t.waits              = 0;
    t.error_first_cycles = 0;
    t.shape_bad          = 0;
    t.read_data          = 'x;
    return t;
  endfunction

  task automatic drive_address(input int index);
    if (index >= 0 && index < queue.size()) begin
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = queue[index].address;
      hwrite = queue[index].write;
      hsize  = queue[index].size;
    end else begin
      hsel   = 1'b0;
      htrans = 2'b00;
      haddr  = '0;
      hwrite = 1'b0;
      hsize  = 3'b010;
    end
  endtask

  // call right after a rising hclk edge: the first address phase goes out in this cycle
  task automatic run_queue();
    int  next_address = 0;
    int  data_index = -1;
    int  cycles = 0;
    bit  ready_now;
    bit  response_now;
    drive_address(0);
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        drive_address(-1);
        return;
      end
      ready_now    = hreadyout;
      response_now = hresp;
      if (data_index >= 0) begin
        if (!ready_now) begin
          queue[data_index].waits++;
          if (response_now) begin
            queue[data_index].error_first_cycles++;
          end else if (queue[data_index].error_first_cycles != 0) begin
            queue[data_index].shape_bad = 1;
          end
        end else begin
          queue[data_index].done      = 1;
          queue[data_index].error     = response_now;
          queue[data_index].read_data = hrdata;
          if (response_now && queue[data_index].error_first_cycles != 1) begin
            queue[data_index].shape_bad = 1;
          end
          if (!response_now && queue[data_index].error_first_cycles != 0) begin
            queue[data_index].shape_bad = 1;
          end
        end
      end else if (!ready_now || response_now) begin
        fail("hreadyout low or hresp high without a data phase");
      end
      cycles++;
      if (cycles > 400) begin
        fail("transfer hangs");
        drive_address(-1);
        return;
      end
      @(posedge hclk);
      if (!hresetn) begin
        if (data_index >= 0 && ready_now) begin
          queue[data_index].done = 0;
        end
        drive_address(-1);
        return;
      end
      #1;
      if (ready_now) begin
        if (next_address < queue.size()) begin
          data_index = next_address;
          next_address++;
        end else begin
          data_index = -1;
        end
        drive_address(next_address);
        if (data_index >= 0 && queue[data_index].write) begin
          hwdata = queue[data_index].data;
        end else begin
          hwdata = $urandom();
        end
      end
      if (data_index < 0 && next_address >= queue.size()) begin
        return;
      end
    end
  endtask

  task automatic sync_bus();
    @(posedge hclk);
    #1;
  endtask

  // single transfers; zero wait states expected for OKAY unless allowed
  task automatic check_transfer(input transfer_t t, input bit expect_error, input int allowed_waits, input string what);
    if (!t.done) begin
      fail($sformatf("%s: did not complete", what));
    end else begin
      if (t.error != expect_error) begin
        fail($sformatf("%s: response %s, expected %s", what, t.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
      end
      if (t.shape_bad) begin
        fail($sformatf("%s: ERROR response not in two cycles", what));
      end
      // a register read takes one wait state more than a write
      if (t.waits - t.error_first_cycles > allowed_waits + (t.write ? 0 : 1)) begin
        fail($sformatf("%s: %0d wait states", what, t.waits - t.error_first_cycles));
      end
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit expect_error, input string what, input logic [2:0] size = 3'b010, input int allowed_waits = 0);
    queue.delete();
    queue.push_back(make_transfer(1, address, data, size));
    sync_bus();
    run_queue();
    check_transfer(queue[0], expect_error, allowed_waits, what);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit expect_error, input string what, input logic [2:0] size = 3'b010, input int allowed_waits = 0);
    queue.delete();
    queue.push_back(make_transfer(0, address, '0, size));
    sync_bus();
    run_queue();
    check_transfer(queue[0], expect_error, allowed_waits, what);
    data = queue[0].read_data;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data, 0, what);
    if (data !== expected) begin
      fail($sformatf("%s: read %08x, expected %08x", what, data, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] data);
    read_register(ADDRESS_STATUS, data, 0, "STATUS read");
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    int tries = 0;
    do begin
      read_status(data);
      tries++;
    end while (!data[STATUS_SMP_READY] && tries < 200);
    if (!data[STATUS_SMP_READY]) begin
      fail("SMP_READY never rose");
    end
  endtask

  task automatic wait_status(input int bit_index, input logic value, input string what);
    logic [31:0] data;
    int tries = 0;
    do begin
      read_status(data);
      tries++;
    end while (data[bit_index] !== value && tries < 200);
    if (data[bit_index] !== value) begin
      fail($sformatf("STATUS bit %0d never became %0b (%s)", bit_index, value, what));
    end
  endtask

  // register map mirror
  logic [31:0] expected_seed;
  logic [31:0] expected_tone[4];
  logic [31:0] expected_capture;
  logic [31:0] expected_solve;
  logic [31:0] expected_element[ELEMENTS];
  logic [31:0] expected_rx_pair[ELEMENTS];
  logic [31:0] expected_tx_pair[ELEMENTS];
  logic [31:0] expected_capsel;
  logic [31:0] expected_excluded_low;
  logic [31:0] expected_excluded_high;
  logic [7:0]  expected_excluded_count;
  logic [31:0] expected_capture_high;

  task automatic mirror_reset();
    expected_seed    = 32'h0000_0001;
    for (int k = 0; k < 4; k++) begin
      expected_tone[k] = 32'(k * 32'h1000);
    end
    expected_capture = 32'h0000_0010;
    expected_solve   = 32'h0004_0040;
    for (int e = 0; e < ELEMENTS; e++) begin
      expected_element[e] = 32'h0;
      expected_rx_pair[e] = 32'h0000_007F;
      expected_tx_pair[e] = 32'h0000_007F;
    end
    expected_capsel         = '0;
    expected_excluded_low   = '0;
    expected_excluded_high  = '0;
    expected_excluded_count = '0;
    expected_capture_high   = '0;
  endtask

  task automatic check_all_registers(input string what);
    expect_read(ADDRESS_ID, 32'h50AC_0100, {what, " ID"});
    expect_read(ADDRESS_CTRL, 32'h0, {what, " CTRL"});
    expect_read(ADDRESS_SEED, expected_seed, {what, " SEED"});
    for (int k = 0; k < 4; k++) begin
      expect_read(ADDRESS_TONE + 12'(4 * k), expected_tone[k], $sformatf("%s TONE%0d", what, k));
    end
    expect_read(ADDRESS_CAPTURE, expected_capture, {what, " CAPTURE"});
    expect_read(ADDRESS_SOLVE, expected_solve, {what, " SOLVE"});
    expect_read(ADDRESS_EXCLUDED_LOW, expected_excluded_low, {what, " EXCLUDED_LO"});
    expect_read(ADDRESS_EXCLUDED_HIGH, expected_excluded_high, {what, " EXCLUDED_HI"});
    for (int e = 0; e < ELEMENTS; e++) begin
      expect_read(ADDRESS_ELEMENT + 12'(4 * e), expected_element[e], $sformatf("%s ELEMENT%0d", what, e));
      expect_read(ADDRESS_RX_PAIR + 12'(4 * e), expected_rx_pair[e], $sformatf("%s RXPAIR%0d", what, e));
      expect_read(ADDRESS_TX_PAIR + 12'(4 * e), expected_tx_pair[e], $sformatf("%s TXPAIR%0d", what, e));
    end
    expect_read(ADDRESS_CAPSEL, expected_capsel, {what, " CAPSEL"});
    expect_read(ADDRESS_CAPDATA_HIGH, expected_capture_high, {what, " CAPDATA_HI"});
  endtask

  function automatic settings_t expected_settings();
    settings_t s;
    s.seed           = expected_seed[14:0];
    for (int k = 0; k < 4; k++) begin
      s.tone_step[k] = expected_tone[k][15:0];
    end
    s.capture_offset = expected_capture[5:0];
    s.lag_base       = expected_capture[15:8];
    s.threshold      = expected_solve[11:0];
    s.iterations     = expected_solve[18:16];
    s.slope          = expected_solve[31:20];
    return s;
  endfunction

  function automatic element_cfg_t [ELEMENTS-1:0] expected_cfg();
    element_cfg_t [ELEMENTS-1:0] cfg;
    for (int e = 0; e < ELEMENTS; e++) begin
      cfg[e].lo_code  = expected_element[e][10:8];
      cfg[e].tx_delay = expected_element[e][7:4];
      cfg[e].rx_delay = expected_element[e][3:0];
      cfg[e].rx_cos   = expected_rx_pair[e][7:0];
      cfg[e].rx_sin   = expected_rx_pair[e][15:8];
      cfg[e].tx_cos   = expected_tx_pair[e][7:0];
      cfg[e].tx_sin   = expected_tx_pair[e][15:8];
    end
    return cfg;
  endfunction

  task automatic mirror_solution(input element_cfg_t [ELEMENTS-1:0] cfg, input logic [63:0] links, input logic [7:0] count);
    for (int e = 0; e < ELEMENTS; e++) begin
      expected_element[e] = {21'd0, cfg[e].lo_code, cfg[e].tx_delay, cfg[e].rx_delay};
      expected_rx_pair[e] = {16'd0, cfg[e].rx_sin, cfg[e].rx_cos};
      expected_tx_pair[e] = {16'd0, cfg[e].tx_sin, cfg[e].tx_cos};
    end
    expected_excluded_low   = links[31:0];
    expected_excluded_high  = links[63:32];
    expected_excluded_count = count;
  endtask

  function automatic element_cfg_t [ELEMENTS-1:0] random_cfg();
    element_cfg_t [ELEMENTS-1:0] cfg;
    for (int e = 0; e < ELEMENTS; e++) begin
      cfg[e] = element_cfg_t'({$urandom(), $urandom()});
    end
    return cfg;
  endfunction

  // every writable register with random data, and the mirror
  task automatic write_all_random(input string what);
    logic [31:0] value;
    value = $urandom();
    write_register(ADDRESS_SEED, value, 0, {what, " SEED"});
    expected_seed = value & 32'h0000_7FFF;
    for (int k = 0; k < 4; k++) begin
      value = $urandom();
      write_register(ADDRESS_TONE + 12'(4 * k), value, 0, {what, " TONE"});
      expected_tone[k] = value & 32'h0000_FFFF;
    end
    value = $urandom();
    write_register(ADDRESS_CAPTURE, value, 0, {what, " CAPTURE"});
    expected_capture = value & 32'h0000_FF3F;
    value = $urandom();
    write_register(ADDRESS_SOLVE, value, 0, {what, " SOLVE"});
    expected_solve = value & 32'hFFF7_0FFF;
    for (int e = 0; e < ELEMENTS; e++) begin
      value = $urandom();
      write_register(ADDRESS_ELEMENT + 12'(4 * e), value, 0, {what, " ELEMENT"});
      expected_element[e] = value & 32'h0000_07FF;
      value = $urandom();
      write_register(ADDRESS_RX_PAIR + 12'(4 * e), value, 0, {what, " RXPAIR"});
      expected_rx_pair[e] = value & 32'h0000_FFFF;
      value = $urandom();
      write_register(ADDRESS_TX_PAIR + 12'(4 * e), value, 0, {what, " TXPAIR"});
      expected_tx_pair[e] = value & 32'h0000_FFFF;
    end
  endtask

  task automatic check_capture_read(input logic [2:0] buffer, input logic [7:0] word, input string what);
    logic [31:0] data;
    logic [47:0] expected;
    expected = capture_pattern(buffer, word);
    write_register(ADDRESS_CAPSEL, {21'd0, buffer, word}, 0, {what, " CAPSEL"});
    expected_capsel = {21'd0, buffer, word};
    read_register(ADDRESS_CAPDATA_LOW, data, 0, {what, " CAPDATA_LO"}, 3'b010, 60);
    if (data !== expected[31:0]) begin
      fail($sformatf("%s: CAPDATA_LO %08x, expected %08x", what, data, expected[31:0]));
    end
    if (queue[0].waits == 0) begin
      fail($sformatf("%s: CAPDATA_LO answered without waiting for the memory", what));
    end
    expected_capture_high = {16'd0, expected[47:32]};
    expect_read(ADDRESS_CAPDATA_HIGH, expected_capture_high, {what, " CAPDATA_HI"});
  endtask

  task automatic check_result_read(input logic [7:0] address, input bit high, input string what);
    logic [31:0] data;
    logic [63:0] expected;
    expected = result_pattern(address);
    read_register(ADDRESS_RESULT + {address, high, 2'b00}, data, 0, {what, " RESULT"}, 3'b010, 60);
    if (data !== (high ? expected[63:32] : expected[31:0])) begin
      fail($sformatf("%s: RESULT %0d.%0d read %08x, expected %08x", what, address, high, data, high ? expected[63:32] : expected[31:0]));
    end
  endtask

  task automatic reset_both();
    #0.5;
    checking  = 1;
    hresetn   = 1'b0;
    rst_smp_n = 1'b0;
    repeat (4) @(posedge clk_smp);
    @(posedge hclk);
    #1;
    rst_smp_n = 1'b1;
    hresetn   = 1'b1;
    result_requests = 0;
    mirror_reset();
  endtask

  event release_in_background;

  always @(release_in_background) begin
    frame_release();
  end

  task automatic refused_writes(input int count, input string what);
    for (int i = 0; i < count; i++) begin
      write_register(ADDRESS_TONE + 12'd4, 32'h1, 1, what);
    end
  endtask

  // a full run up to the applied solution, with the lock checked on the way
  task automatic calibration_run(input string what, output element_cfg_t [ELEMENTS-1:0] cfg);
    logic [31:0] data;
    logic [63:0] links;
    logic [7:0]  count;
    int          pulses_before;
    pulses_before = start_pulses;
    write_register(ADDRESS_CTRL, 32'h1, 0, {what, " START"});
    read_status(data);
    if (!data[STATUS_ARMED]) begin
      fail({what, ": ARMED not set right after START"});
    end
    if (data[STATUS_MEAS_DONE] || data[STATUS_EDGE_PEAK]) begin
      fail({what, ": MEAS_DONE or EDGE_PEAK survived START"});
    end
    if (data[STATUS_APPLIED]) begin
      fail({what, ": APPLIED survived START"});
    end
    write_register(ADDRESS_SEED, 32'h1234, 1, {what, " SEED while armed"});
    for (int k = 0; k < 4; k++) begin
      write_register(ADDRESS_TONE + 12'(4 * k), 32'h1234, 1, {what, " TONE while armed"});
    end
    write_register(ADDRESS_CAPTURE, 32'h0101, 1, {what, " CAPTURE while armed"});
    write_register(ADDRESS_SOLVE, 32'h0101, 1, {what, " SOLVE while armed"});
    for (int e = 0; e < ELEMENTS; e++) begin
      write_register(ADDRESS_ELEMENT + 12'(4 * e), 32'h0101, 1, {what, " ELEMENT while armed"});
      write_register(ADDRESS_RX_PAIR + 12'(4 * e), 32'h0101, 1, {what, " RXPAIR while armed"});
      write_register(ADDRESS_TX_PAIR + 12'(4 * e), 32'h0101, 1, {what, " TXPAIR while armed"});
    end
    write_register(ADDRESS_CTRL, 32'h1, 1, {what, " START while armed"}, 3'b010, 1);
    write_register(ADDRESS_CTRL, 32'h2, 1, {what, " APPLY while armed"}, 3'b010, 1);
    write_register(ADDRESS_CTRL, 32'h0, 0, {what, " empty CTRL write while armed"}, 3'b010, 1);
    write_register(ADDRESS_CAPSEL, 32'h3, 0, {what, " CAPSEL while armed"});
    expected_capsel = 32'h3;
    if (start_pulses != pulses_before + 1) begin
      fail($sformatf("%s: %0d cmd_start pulses", what, start_pulses - pulses_before));
    end
    if (settings_at_start != expected_settings()) begin
      fail({what, ": engine took other settings"});
    end
    -> release_in_background;
    refused_writes(12, {what, " TONE1 across the release"});
    wait_status(STATUS_RUNNING, 1'b1, what);
    write_register(ADDRESS_ELEMENT, 32'h7FF, 1, {what, " ELEMENT while running"});
    write_register(ADDRESS_CTRL, 32'h1, 1, {what, " START while running"}, 3'b010, 1);
    read_register(ADDRESS_RESULT, data, 1, {what, " RESULT while running"}, 3'b010, 60);
    read_register(ADDRESS_CAPDATA_LOW, data, 1, {what, " CAPDATA_LO while running"}, 3'b010, 60);
    end_rounds();
    wait_status(STATUS_SOLVING, 1'b1, what);
    write_register(ADDRESS_CTRL, 32'h1, 1, {what, " START while solving"}, 3'b010, 1);
    read_register(ADDRESS_RESULT + 12'h404, data, 1, {what, " RESULT while solving"}, 3'b010, 60);
    read_register(ADDRESS_CAPDATA_LOW, data, 1, {what, " CAPDATA_LO while solving"}, 3'b010, 60);
    write_register(ADDRESS_TX_PAIR, 32'h1, 1, {what, " TXPAIR while solving"});
    cfg   = random_cfg();
    links = {$urandom(), $urandom()};
    count = 8'($urandom());
    mirror_solution(cfg, links, count);
    fork
      end_solve(cfg, links, count);
      begin
        int tries = 0;
        do begin
          read_status(data);
          tries++;
          if (!data[STATUS_SOLVING]) begin
            expect_read(ADDRESS_ELEMENT + 12'd20, expected_element[5], {what, " ELEMENT5 once SOLVING fell"});
            expect_read(ADDRESS_TX_PAIR + 12'd28, expected_tx_pair[7], {what, " TXPAIR7 once SOLVING fell"});
          end
          write_register(ADDRESS_SOLVE, 32'h5, 1, {what, " SOLVE near the end of the solve"});
        end while (data[STATUS_SOLVING] && tries < 100);
      end
    join
    wait_status(STATUS_SOLUTION_PENDING, 1'b1, what);
    if (data[23:16] !== count) begin
      fail({what, ": STATUS.EXCLUDED"});
    end
    write_register(ADDRESS_CTRL, 32'h2, 1, {what, " APPLY while solution pending"}, 3'b010, 1);
    write_register(ADDRESS_RX_PAIR, 32'h1, 1, {what, " RXPAIR while solution pending"});
    frame_release();
    wait_status(STATUS_APPLIED, 1'b1, what);
  endtask

  // lock watcher: an accepted settings write while the engine holds its settings is a fault
  always @(negedge hclk) begin
    if (hresetn && dut.write_pending && (dut.read_select.seed || dut.data_target.tone || dut.read_select.capture
        || dut.read_select.solver || dut.data_target.element || dut.data_target.rx_pair || dut.data_target.tx_pair)) begin
      if (model_armed || model_running || model_solving || model_solution_pending) begin
        fail("a write was accepted while the run was locked");
      end
    end
  end

  // the lock must bridge every step of a run, whatever the order in which the engine's bits move
  logic solution_expected = 1'b0;

  always @(negedge hclk) begin
    if (hresetn && rst_smp_n && (model_armed || run_begin_late || model_running || model_solving
        || solution_load || model_solution_pending) && !dut.locked) begin
      fail("lock open during a run");
    end
  end

  // SOLVING as read may fall only once the element registers hold the solution
  always @(posedge solution_load) begin
    solution_expected = 1'b1;
  end

  always @(negedge rst_smp_n) begin
    solution_expected = 1'b0;
  end

  always @(negedge hclk) begin
    if (solution_expected && dut.element_cfg == solution_cfg) begin
      solution_expected = 1'b0;
    end else if (solution_expected && hresetn && !dut.solving_seen) begin
      fail("SOLVING fell before the solution reached the registers");
    end
  end

  // a sweep must meet both outcomes, or it has missed the crossing
  int outcome_okay;
  int outcome_error;

  task automatic count_outcome(input transfer_t t);
    if (t.done && t.error) begin
      outcome_error++;
    end else if (t.done) begin
      outcome_okay++;
    end
  endtask

  task automatic check_outcomes(input string what);
    $display("%s: %0d completed, %0d refused or cut", what, outcome_okay, outcome_error);
    if (outcome_okay == 0 || outcome_error == 0) begin
      fail({what, ": the sweep did not cover both outcomes"});
    end
    outcome_okay  = 0;
    outcome_error = 0;
  endtask

  task automatic test_first_reset();
    logic [31:0]                 data;
    element_cfg_t [ELEMENTS-1:0] cfg;
    element_cfg_t [ELEMENTS-1:0] applied_expected;
    int                          pulses_before;
    // both resets from a random state; the clocks run first, so that the reset
    // synchronizers of the sample domains pass the assertion on as an edge
    #60;
    reset_both();
    queue.delete();
    queue.push_back(make_transfer(0, ADDRESS_STATUS, '0));
    queue.push_back(make_transfer(0, ADDRESS_RESULT, '0));
    queue.push_back(make_transfer(1, ADDRESS_CTRL, 32'h1));
    queue.push_back(make_transfer(0, ADDRESS_ID, '0));
    run_queue();
    check_transfer(queue[0], 0, 0, "STATUS in the first cycle after both resets");
    check_transfer(queue[1], 1, 0, "RESULT before SMP_READY");
    check_transfer(queue[2], 1, 1, "START before SMP_READY");
    check_transfer(queue[3], 0, 0, "ID after both resets");
    if (queue[0].read_data[STATUS_SMP_READY]) begin
      fail("SMP_READY high straight after the sample reset");
    end
    if (queue[3].read_data !== 32'h50AC_0100) begin
      fail("ID");
    end
    wait_ready();
    read_status(data);
    if (data !== {8'(LAG_LANES), 16'd0, 8'h80}) begin
      fail($sformatf("STATUS after reset %08x", data));
    end
    check_all_registers("reset value");
    if (settings != expected_settings()) begin
      fail("settings port after reset");
    end
  endtask

  task automatic test_registers();
    logic [31:0]                 data;
    element_cfg_t [ELEMENTS-1:0] cfg;
    element_cfg_t [ELEMENTS-1:0] applied_expected;
    int                          pulses_before;
    // register access
    write_all_random("random");
    check_all_registers("after writes");
    if (settings != expected_settings()) begin
      fail("settings port after writes");
    end

    // a read right behind a write to the same register sees the new value
    queue.delete();
    queue.push_back(make_transfer(1, ADDRESS_RX_PAIR + 12'd12, 32'hFFFF_8181));
    queue.push_back(make_transfer(0, ADDRESS_RX_PAIR + 12'd12, '0));
    queue.push_back(make_transfer(1, ADDRESS_SOLVE, 32'hFFFF_FFFF));
    queue.push_back(make_transfer(0, ADDRESS_SOLVE, '0));
    queue.push_back(make_transfer(0, ADDRESS_RX_PAIR + 12'd12, '0));
    sync_bus();
    run_queue();
    expected_rx_pair[3] = 32'h0000_8181;
    expected_solve      = 32'hFFF7_0FFF;
    for (int i = 0; i < 5; i++) begin
      check_transfer(queue[i], 0, 0, $sformatf("back-to-back transfer %0d", i));
    end
    if (queue[1].read_data !== 32'h0000_8181 || queue[3].read_data !== 32'hFFF7_0FFF || queue[4].read_data !== 32'h0000_8181) begin
      fail("read behind a write returned the old value");
    end
  endtask

  task automatic test_refused_transfers();
    logic [31:0]                 data;
    element_cfg_t [ELEMENTS-1:0] cfg;
    element_cfg_t [ELEMENTS-1:0] applied_expected;
    int                          pulses_before;
    // transfers answered with ERROR
    write_register(ADDRESS_SEED, 32'h55, 1, "byte write", 3'b000);
    write_register(ADDRESS_SEED, 32'h55, 1, "halfword write", 3'b001);
    write_register(ADDRESS_SEED, 32'h55, 1, "doubleword write", 3'b011);
    read_register(ADDRESS_SEED, data, 1, "byte read", 3'b000);
    read_register(ADDRESS_RESULT, data, 1, "halfword RESULT read", 3'b001);
    for (int offset = 1; offset < 4; offset++) begin
      write_register(ADDRESS_TONE + 12'(offset), 32'h77, 1, "unaligned write");
      read_register(ADDRESS_ELEMENT + 12'(offset), data, 1, "unaligned read");
    end
    begin
      logic [11:0] unmapped[8] = '{12'h030, 12'h03C, 12'h0A0, 12'h0FC, 12'h10C, 12'h200, 12'h400, 12'h7FC};
      foreach (unmapped[i]) begin
        write_register(unmapped[i], 32'h1, 1, $sformatf("write to unmapped %03x", unmapped[i]));
        read_register(unmapped[i], data, 1, $sformatf("read of unmapped %03x", unmapped[i]));
      end
    end
    begin
      logic [11:0] read_only[8] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_EXCLUDED_LOW, ADDRESS_EXCLUDED_HIGH,
                                    ADDRESS_CAPDATA_LOW, ADDRESS_CAPDATA_HIGH, ADDRESS_RESULT, 12'hFFC};
      foreach (read_only[i]) begin
        write_register(read_only[i], 32'hFFFF_FFFF, 1, $sformatf("write to read-only %03x", read_only[i]));
      end
    end
    if (result_requests != 0) begin
      fail("a refused RESULT read reached the memory");
    end
    check_all_registers("after refused transfers");
  endtask

  task automatic test_windows();
    logic [31:0]                 data;
    element_cfg_t [ELEMENTS-1:0] cfg;
    element_cfg_t [ELEMENTS-1:0] applied_expected;
    int                          pulses_before;
    // memory windows
    for (int i = 0; i < 6; i++) begin
      check_capture_read(3'($urandom()), 8'($urandom()), $sformatf("capture read %0d", i));
    end
    for (int i = 0; i < 6; i++) begin
      check_result_read(8'($urandom()), 1'($urandom()), $sformatf("result read %0d", i));
    end
    check_result_read(8'd0, 1'b0, "result read first word");
    check_result_read(8'd255, 1'b1, "result read last word");

    // back-to-back window reads, a register read between them
    queue.delete();
    queue.push_back(make_transfer(0, ADDRESS_RESULT + 12'h018, '0));
    queue.push_back(make_transfer(0, ADDRESS_RESULT + 12'h01C, '0));
    queue.push_back(make_transfer(0, ADDRESS_SEED, '0));
    queue.push_back(make_transfer(0, ADDRESS_CAPDATA_LOW, '0));
    queue.push_back(make_transfer(0, ADDRESS_CAPDATA_HIGH, '0));
    sync_bus();
    run_queue();
    for (int i = 0; i < 5; i++) begin
      check_transfer(queue[i], 0, (i == 0 || i == 1 || i == 3) ? 60 : 0, $sformatf("back-to-back window read %0d", i));
    end
    begin
      logic [63:0] result;
      logic [47:0] capture;
      result  = result_pattern(8'd3);
      capture = capture_pattern(expected_capsel[10:8], expected_capsel[7:0]);
      if (queue[0].read_data !== result[31:0] || queue[1].read_data !== result[63:32] || queue[2].read_data !== expected_seed
          || queue[3].read_data !== capture[31:0] || queue[4].read_data !== {16'd0, capture[47:32]}) begin
        fail("back-to-back window reads returned wrong data");
      end
      expected_capture_high = {16'd0, capture[47:32]};
    end
  endtask

  task automatic test_apply();
    logic [31:0]                 data;
    element_cfg_t [ELEMENTS-1:0] cfg;
    element_cfg_t [ELEMENTS-1:0] applied_expected;
    int                          pulses_before;
    // APPLY takes the registers as they were when it was accepted
    write_all_random("before APPLY");
    applied_expected = expected_cfg();
    pulses_before    = apply_pulses;
    queue.delete();
    queue.push_back(make_transfer(1, ADDRESS_CTRL, 32'h2));
    queue.push_back(make_transfer(0, ADDRESS_STATUS, '0));
    for (int e = 0; e < ELEMENTS; e++) begin
      queue.push_back(make_transfer(1, ADDRESS_ELEMENT + 12'(4 * e), 32'h0000_0555));
      queue.push_back(make_transfer(1, ADDRESS_TX_PAIR + 12'(4 * e), 32'h0000_3C3C));
    end
    sync_bus();
    run_queue();
    foreach (queue[i]) begin
      check_transfer(queue[i], 0, 0, $sformatf("APPLY then writes %0d", i));
    end
    if (!queue[1].read_data[STATUS_APPLY_PENDING]) begin
      fail("APPLY_PENDING not set right behind APPLY");
    end
    for (int e = 0; e < ELEMENTS; e++) begin
      expected_element[e] = 32'h0000_0555;
      expected_tx_pair[e] = 32'h0000_3C3C;
    end
    read_status(data);
    if (!data[STATUS_APPLY_PENDING]) begin
      fail("APPLY_PENDING not set right after APPLY");
    end
    repeat (20) @(posedge hclk);
    if (apply_pulses != pulses_before + 1) begin
      fail($sformatf("%0d cmd_apply pulses for one APPLY", apply_pulses - pulses_before));
    end
    if (next_cfg_model != applied_expected) begin
      fail("APPLY carried registers written after it");
    end
    wait_status(STATUS_APPLY_PENDING, 1'b1, "APPLY seen from the lanes");
    frame_release();
    wait_status(STATUS_APPLY_PENDING, 1'b0, "APPLY released");

    // two APPLYs in a row, the second queued behind the first; each carries the registers
    // written before it, also against an AHB reset and writes after the second
    cfg = expected_cfg();
    apply_history.delete();
    queue.delete();
    queue.push_back(make_transfer(1, ADDRESS_CTRL, 32'h2));
    queue.push_back(make_transfer(1, ADDRESS_RX_PAIR, 32'h0000_1111));
    queue.push_back(make_transfer(1, ADDRESS_CTRL, 32'h2));
    sync_bus();
    run_queue();
    foreach (queue[i]) begin
      check_transfer(queue[i], 0, 0, $sformatf("two APPLYs %0d", i));
    end
    expected_rx_pair[0] = 32'h0000_1111;
    applied_expected    = expected_cfg();
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    mirror_reset();
    queue.delete();
    queue.push_back(make_transfer(1, ADDRESS_ELEMENT + 12'd12, 32'h0000_0456));
    queue.push_back(make_transfer(1, ADDRESS_TX_PAIR + 12'd12, 32'h0000_1234));
    run_queue();
    foreach (queue[i]) begin
      check_transfer(queue[i], 0, 0, $sformatf("write after an AHB reset behind two APPLYs %0d", i));
    end
    expected_element[3] = 32'h0000_0456;
    expected_tx_pair[3] = 32'h0000_1234;
    repeat (40) @(posedge hclk);
    if (apply_history.size() != 2) begin
      fail($sformatf("%0d cmd_apply pulses for two APPLYs", apply_history.size()));
    end else begin
      if (apply_history[0] != cfg) begin
        fail("first APPLY did not carry the registers written before it");
      end
      if (apply_history[1] != applied_expected) begin
        fail("second APPLY did not carry the registers written before it");
      end
    end
    check_all_registers("after an AHB reset behind two APPLYs");
    frame_release();
  endtask

  task automatic test_runs();
    logic [31:0]                 data;
    element_cfg_t [ELEMENTS-1:0] cfg;
    element_cfg_t [ELEMENTS-1:0] applied_expected;
    int                          pulses_before;
    // calibration runs and the lock
    stagger = 1;
    calibration_run("run 1", cfg);
    check_all_registers("after run 1");

    // START while the solution is pending is taken; the release applies and starts
    queue.delete();
    queue.push_back(make_transfer(1, ADDRESS_CTRL, 32'h1));
    queue.push_back(make_transfer(0, ADDRESS_STATUS, '0));
    sync_bus();
    run_queue();
    check_transfer(queue[0], 0, 0, "START for run 2");
    if (!queue[1].read_data[STATUS_ARMED] || queue[1].read_data[STATUS_APPLIED] || queue[1].read_data[STATUS_MEAS_DONE]) begin
      fail($sformatf("STATUS right behind START for run 2: %08x", queue[1].read_data));
    end
    wait (model_armed);
    frame_release();
    wait_status(STATUS_RUNNING, 1'b1, "run 2");
    end_rounds();
    wait_status(STATUS_SOLVING, 1'b1, "run 2");
    cfg = random_cfg();
    end_solve(cfg, 64'h0123_4567_89AB_CDEF, 8'd9);
    mirror_solution(cfg, 64'h0123_4567_89AB_CDEF, 8'd9);
    wait_status(STATUS_SOLUTION_PENDING, 1'b1, "run 2");
    pulses_before = start_pulses;
    write_register(ADDRESS_CTRL, 32'h3, 1, "START and APPLY while solution pending", 3'b010, 1);
    write_register(ADDRESS_CTRL, 32'h1, 0, "START while solution pending", 3'b010, 1);
    read_status(data);
    if (!data[STATUS_ARMED] || !data[STATUS_SOLUTION_PENDING]) begin
      fail("START while pending: ARMED and SOLUTION_PENDING expected");
    end
    write_register(ADDRESS_SEED, 32'h99, 1, "SEED while armed behind a pending solution");
    repeat (10) @(posedge hclk);
    if (start_pulses != pulses_before + 1) begin
      fail("START while pending did not reach the engine");
    end
    frame_release();
    wait_status(STATUS_RUNNING, 1'b1, "run 3");
    read_status(data);
    if (!data[STATUS_APPLIED] || data[STATUS_SOLUTION_PENDING]) begin
      fail("release did not apply the pending solution");
    end
    write_register(ADDRESS_SEED, 32'h99, 1, "SEED while run 3 runs");

    // AHB reset alone during a run: registers reset, run state and lock stay
    @(posedge hclk);
    #3;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    queue.delete();
    queue.push_back(make_transfer(1, ADDRESS_SEED, 32'h99));
    run_queue();
    check_transfer(queue[0], 1, 0, "SEED in the first cycle after an AHB reset during a run");
    mirror_reset();
    read_status(data);
    if (!data[STATUS_RUNNING] || !data[STATUS_SMP_READY]) begin
      fail("AHB reset alone hid the run");
    end
    check_all_registers("AHB reset during a run");
    end_rounds();
    wait_status(STATUS_SOLVING, 1'b1, "run 3");
    cfg = random_cfg();
    end_solve(cfg, 64'hFFFF_0000_FFFF_0000, 8'd32);
    mirror_solution(cfg, 64'hFFFF_0000_FFFF_0000, 8'd32);
    wait_status(STATUS_SOLVING, 1'b0, "run 3");
    check_all_registers("solution after an AHB reset");
    frame_release();
    wait_status(STATUS_APPLIED, 1'b1, "run 3");
    write_register(ADDRESS_SEED, 32'h42, 0, "SEED after the solution was applied");
    expected_seed = 32'h42;

    stagger = 0;
    calibration_run("run 4", cfg);
  endtask

  task automatic test_resets();
    logic [31:0]                 data;
    element_cfg_t [ELEMENTS-1:0] cfg;
    element_cfg_t [ELEMENTS-1:0] applied_expected;
    int                          pulses_before;
    // sample reset alone: registers stay, windows and commands refused
    write_all_random("before sample reset");
    @(posedge clk_smp);
    #0.5;
    rst_smp_n = 1'b0;
    repeat (4) @(posedge clk_smp);
    #0.5;
    rst_smp_n = 1'b1;
    @(posedge hclk);
    #1;
    queue.delete();
    queue.push_back(make_transfer(0, ADDRESS_CAPDATA_LOW, '0));
    queue.push_back(make_transfer(1, ADDRESS_CTRL, 32'h2));
    queue.push_back(make_transfer(0, ADDRESS_STATUS, '0));
    queue.push_back(make_transfer(0, ADDRESS_TX_PAIR + 12'd8, '0));
    run_queue();
    check_transfer(queue[0], 1, 0, "CAPDATA_LO in the first cycle after the sample reset");
    check_transfer(queue[1], 1, 1, "APPLY before SMP_READY");
    check_transfer(queue[2], 0, 0, "STATUS right after the sample reset");
    check_transfer(queue[3], 0, 0, "TXPAIR2 right after the sample reset");
    if (queue[2].read_data[STATUS_SMP_READY] || queue[2].read_data[STATUS_APPLIED]) begin
      fail($sformatf("STATUS after the sample reset %08x", queue[2].read_data));
    end
    if (queue[3].read_data !== expected_tx_pair[2]) begin
      fail("TXPAIR2 lost in the sample reset");
    end
    check_all_registers("after sample reset");
    wait_ready();
    check_capture_read(3'd6, 8'd200, "capture read after the sample reset");

    // AHB reset alone and a transfer in its first cycle
    @(posedge hclk);
    #4;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    queue.delete();
    queue.push_back(make_transfer(1, ADDRESS_CAPTURE, 32'h0000_2A05));
    queue.push_back(make_transfer(0, ADDRESS_CAPTURE, '0));
    run_queue();
    mirror_reset();
    expected_capture = 32'h0000_2A05;
    check_transfer(queue[0], 0, 0, "write in the first cycle after an AHB reset");
    check_transfer(queue[1], 0, 0, "read in the second cycle after an AHB reset");
    if (queue[1].read_data !== 32'h0000_2A05) begin
      fail("first write after an AHB reset lost");
    end
    check_all_registers("after AHB reset");

    // both resets and a transfer in the first cycle
    hresetn   = 1'b0;
    rst_smp_n = 1'b0;
    #0.7;
    repeat (4) @(posedge clk_smp);
    @(posedge hclk);
    #1;
    rst_smp_n = 1'b1;
    hresetn   = 1'b1;
    queue.delete();
    queue.push_back(make_transfer(0, ADDRESS_SOLVE, '0));
    run_queue();
    mirror_reset();
    check_transfer(queue[0], 0, 0, "read in the first cycle after both resets");
    if (queue[0].read_data !== expected_solve) begin
      fail("SOLVE in the first cycle after both resets");
    end
    wait_ready();
  endtask

  task automatic test_read_crossings();
    logic [31:0]                 data;
    element_cfg_t [ELEMENTS-1:0] cfg;
    element_cfg_t [ELEMENTS-1:0] applied_expected;
    int                          pulses_before;
    // sample reset at every point of a window read
    outcome_okay  = 0;
    outcome_error = 0;
    for (int step = 0; step < 90; step++) begin
      logic [7:0] address;
      address = 8'($urandom());
      queue.delete();
      queue.push_back(make_transfer(0, ADDRESS_RESULT + {address, 1'b1, 2'b00}, '0));
      sync_bus();
      fork
        run_queue();
        begin
          #(step * 3.3);
          rst_smp_n = 1'b0;
          repeat (4) @(posedge clk_smp);
          #0.3;
          rst_smp_n = 1'b1;
        end
      join
      count_outcome(queue[0]);
      if (!queue[0].done || queue[0].shape_bad) begin
        fail($sformatf("RESULT read cut by a sample reset at %0d did not end cleanly", step));
      end else if (!queue[0].error && queue[0].read_data !== result_pattern(address)[63:32]) begin
        fail($sformatf("RESULT read cut by a sample reset at %0d returned wrong data", step));
      end
      wait_ready();
      check_result_read(8'(address + 1), 1'b0, $sformatf("result read after a sample reset at %0d", step));
    end

    check_outcomes("RESULT read against a sample reset");

    for (int step = 0; step < 60; step++) begin
      logic [7:0] word;
      word = 8'($urandom());
      write_register(ADDRESS_CAPSEL, {21'd0, 3'd5, word}, 0, "CAPSEL");
      expected_capsel = {21'd0, 3'd5, word};
      queue.delete();
      queue.push_back(make_transfer(0, ADDRESS_CAPDATA_LOW, '0));
      sync_bus();
      fork
        run_queue();
        begin
          #(step * 3.3);
          rst_smp_n = 1'b0;
          repeat (4) @(posedge clk_smp);
          #0.3;
          rst_smp_n = 1'b1;
        end
      join
      count_outcome(queue[0]);
      if (!queue[0].done || queue[0].shape_bad) begin
        fail($sformatf("CAPDATA_LO read cut by a sample reset at %0d did not end cleanly", step));
      end else if (!queue[0].error && queue[0].read_data !== capture_pattern(3'd5, word)[31:0]) begin
        fail($sformatf("CAPDATA_LO read cut by a sample reset at %0d returned wrong data", step));
      end
      wait_ready();
      check_capture_read(3'd2, 8'(word + 1), $sformatf("capture read after a sample reset at %0d", step));
    end

    check_outcomes("CAPDATA_LO read against a sample reset");

    // AHB reset at every point of a window read; the next read must not take the old answer
    for (int step = 0; step < 60; step++) begin
      logic [7:0] address;
      address = 8'($urandom());
      queue.delete();
      queue.push_back(make_transfer(0, ADDRESS_RESULT + {address, 1'b0, 2'b00}, '0));
      sync_bus();
      fork
        run_queue();
        begin
          #(step * 4.5 + 0.4);
          hresetn = 1'b0;
          #20;
          @(posedge hclk);
          #1;
          hresetn = 1'b1;
        end
      join
      if (queue[0].done) begin
        outcome_okay++;
      end else begin
        outcome_error++;
      end
      mirror_reset();
      queue.delete();
      queue.push_back(make_transfer(0, ADDRESS_RESULT + {8'(address + 7), 1'b0, 2'b00}, '0));
      run_queue();
      check_transfer(queue[0], 0, 60, $sformatf("result read after an AHB reset at %0d", step));
      if (queue[0].read_data !== result_pattern(8'(address + 7))[31:0]) begin
        fail($sformatf("result read after an AHB reset at %0d returned %08x", step, queue[0].read_data));
      end
    end

    check_outcomes("RESULT read against an AHB reset");

    for (int step = 0; step < 50; step++) begin
      write_register(ADDRESS_CAPSEL, 32'h0000_07FF, 0, "CAPSEL");
      queue.delete();
      queue.push_back(make_transfer(0, ADDRESS_CAPDATA_LOW, '0));
      sync_bus();
      fork
        run_queue();
        begin
          #(step * 3.7 + 0.2);
          hresetn = 1'b0;
          #20;
          @(posedge hclk);
          #1;
          hresetn = 1'b1;
        end
      join
      if (queue[0].done) begin
        outcome_okay++;
      end else begin
        outcome_error++;
      end
      mirror_reset();
      queue.delete();
      queue.push_back(make_transfer(0, ADDRESS_CAPDATA_LOW, '0));
      run_queue();
      check_transfer(queue[0], 0, 60, $sformatf("capture read after an AHB reset at %0d", step));
      if (queue[0].read_data !== capture_pattern(3'd0, 8'd0)[31:0]) begin
        fail($sformatf("capture read after an AHB reset at %0d returned %08x", step, queue[0].read_data));
      end
      expected_capture_high = {16'd0, capture_pattern(3'd0, 8'd0)[47:32]};
    end

    check_outcomes("CAPDATA_LO read against an AHB reset");
  endtask

  // STATUS across the release that begins a run: START is accepted a little before that
  // release, so the run can begin before the armed state has stood long enough to be seen
  task automatic test_status_at_run_begin();
    logic [31:0]                 data;
    element_cfg_t [ELEMENTS-1:0] cfg;
    int                          both = 0;
    for (int step = 0; step < 60; step++) begin
      fork
        begin
          #(step * 1.1);
          frame_release();
        end
        begin
          write_register(ADDRESS_CTRL, 32'h1, 0, "START ahead of a release");
          // reads take two cycles, so every other pass starts a cycle later
          repeat (step % 2) @(posedge hclk);
          repeat (16) begin
            read_status(data);
            if (data[STATUS_ARMED] && data[STATUS_RUNNING]) begin
              both++;
            end
          end
        end
      join
      read_status(data);
      if (!data[STATUS_RUNNING]) begin
        frame_release();
      end
      wait_status(STATUS_RUNNING, 1'b1, "run after START ahead of a release");
      end_rounds();
      wait_status(STATUS_SOLVING, 1'b1, "solve after START ahead of a release");
      cfg = random_cfg();
      mirror_solution(cfg, '0, '0);
      end_solve(cfg, '0, '0);
      wait_status(STATUS_SOLUTION_PENDING, 1'b1, "solution after START ahead of a release");
      frame_release();
      wait_status(STATUS_APPLIED, 1'b1, "applied after START ahead of a release");
    end
    if (both != 0) begin
      fail($sformatf("STATUS read ARMED and RUNNING together %0d times", both));
    end
  endtask

  task automatic test_solution_crossing();
    logic [31:0]                 data;
    element_cfg_t [ELEMENTS-1:0] cfg;
    element_cfg_t [ELEMENTS-1:0] applied_expected;
    int                          pulses_before;
    // sample reset at every point of the solution crossing: the run is abandoned or
    // its solution copied, and the lock is gone either way
    outcome_okay  = 0;
    outcome_error = 0;
    for (int step = 0; step < 24; step++) begin
      logic [63:0] links;
      wait_ready();
      write_register(ADDRESS_CTRL, 32'h1, 0, $sformatf("START before a sample reset in the solve %0d", step));
      wait (model_armed);
      frame_release();
      end_rounds();
      wait_status(STATUS_SOLVING, 1'b1, "solve cut by a sample reset");
      cfg   = random_cfg();
      links = {$urandom(), $urandom()};
      fork
        end_solve(cfg, links, 8'(100 + step));
        begin
          wait (solution_load);
          #(step * 3.3);
          rst_smp_n = 1'b0;
          repeat (4) @(posedge clk_smp);
          #0.3;
          rst_smp_n = 1'b1;
        end
      join
      wait_ready();
      read_status(data);
      if (data[STATUS_SOLVING] || data[STATUS_ARMED] || data[STATUS_SOLUTION_PENDING]) begin
        fail($sformatf("run state left over after a sample reset in the solve %0d: %08x", step, data));
      end
      if (data[23:16] == 8'(100 + step)) begin
        mirror_solution(cfg, links, 8'(100 + step));
        outcome_okay++;
      end else begin
        outcome_error++;
      end
      check_all_registers($sformatf("sample reset in the solve %0d", step));
      write_all_random($sformatf("after a sample reset in the solve %0d", step));
    end

    check_outcomes("sample reset in the solve");
  endtask

  task automatic test_command_crossings();
    logic [31:0]                 data;
    element_cfg_t [ELEMENTS-1:0] cfg;
    element_cfg_t [ELEMENTS-1:0] applied_expected;
    int                          pulses_before;
    // resets at every point of a command crossing
    for (int step = 0; step < 40; step++) begin
      int pulses_at_start;
      int pulses_at_reset;
      bit completed;
      pulses_at_start = apply_pulses;
      queue.delete();
      queue.push_back(make_transfer(1, ADDRESS_CTRL, 32'h2));
      sync_bus();
      fork
        run_queue();
        begin
          #(step * 1.37);
          rst_smp_n = 1'b0;
          repeat (4) @(posedge clk_smp);
          #0.3;
          rst_smp_n = 1'b1;
          pulses_at_reset = apply_pulses;
        end
      join
      completed = queue[0].done && !queue[0].error;
      wait_ready();
      repeat (10) @(posedge hclk);
      if (apply_pulses != pulses_at_reset) begin
        fail($sformatf("APPLY cut by a sample reset at %0d arrived after the reset", step));
      end
      if (apply_pulses - pulses_at_start > 1) begin
        fail($sformatf("APPLY cut by a sample reset at %0d arrived twice", step));
      end
      if (!completed && apply_pulses != pulses_at_start) begin
        fail($sformatf("refused APPLY at %0d reached the lanes", step));
      end
      if (apply_pulses != pulses_at_start) begin
        outcome_okay++;
      end else begin
        outcome_error++;
      end
      pulses_at_start = apply_pulses;
      write_register(ADDRESS_CTRL, 32'h2, 0, $sformatf("APPLY after a sample reset at %0d", step));
      repeat (12) @(posedge hclk);
      if (apply_pulses != pulses_at_start + 1) begin
        fail($sformatf("APPLY after a sample reset at %0d gave %0d pulses", step, apply_pulses - pulses_at_start));
      end
    end
    check_outcomes("APPLY against a sample reset");

    for (int step = 0; step < 40; step++) begin
      int pulses_at_start;
      bit completed;
      pulses_at_start = apply_pulses;
      queue.delete();
      queue.push_back(make_transfer(1, ADDRESS_CTRL, 32'h2));
      sync_bus();
      fork
        run_queue();
        begin
          #(step * 0.89);
          hresetn = 1'b0;
          #20;
          @(posedge hclk);
          #1;
          hresetn = 1'b1;
        end
      join
      completed = queue[0].done && !queue[0].error;
      mirror_reset();
      repeat (12) @(posedge hclk);
      if (completed != (apply_pulses == pulses_at_start + 1) || apply_pulses > pulses_at_start + 1) begin
        fail($sformatf("APPLY cut by an AHB reset at %0d: completed %0b, %0d pulses", step, completed, apply_pulses - pulses_at_start));
      end
      if (completed) begin
        outcome_okay++;
      end else begin
        outcome_error++;
      end
    end
    check_outcomes("APPLY against an AHB reset");

    for (int step = 0; step < 40; step++) begin
      int pulses_at_start;
      bit completed;
      reset_both();
      wait_ready();
      pulses_at_start = start_pulses;
      queue.delete();
      queue.push_back(make_transfer(1, ADDRESS_CTRL, 32'h1));
      sync_bus();
      fork
        run_queue();
        begin
          #(step * 0.97);
          hresetn = 1'b0;
          #20;
          @(posedge hclk);
          #1;
          hresetn = 1'b1;
        end
      join
      completed = queue[0].done && !queue[0].error;
      mirror_reset();
      repeat (12) @(posedge hclk);
      if (completed != (start_pulses == pulses_at_start + 1) || start_pulses > pulses_at_start + 1) begin
        fail($sformatf("START cut by an AHB reset at %0d: completed %0b, %0d pulses", step, completed, start_pulses - pulses_at_start));
      end
      read_status(data);
      if (data[STATUS_ARMED] != completed) begin
        fail($sformatf("START cut by an AHB reset at %0d: ARMED %0b", step, data[STATUS_ARMED]));
      end
      if (completed) begin
        outcome_okay++;
      end else begin
        outcome_error++;
      end
    end
    check_outcomes("START against an AHB reset");
  endtask

  // tests
  initial begin
    test_first_reset();
    test_registers();
    test_refused_transfers();
    test_windows();
    test_apply();
    test_runs();
    test_status_at_run_begin();
    test_resets();
    test_read_crossings();
    test_solution_crossing();
    test_command_crossings();

    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d)", failures);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
