module pac_ahb_slave
  import pac_pkg::*;
#(
  parameter int LAG_LANES = 8
) (
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        hresetn_step,
  input  logic                        hresetn_sampled,
  input  logic                        clk_smp,
  input  logic                        clk_smp2,
  input  logic                        clk_smp4,
  input  logic                        rst_smp_n,
  input  logic                        rst_smp2_n,
  input  logic                        rst_smp4_n,
  input  logic                        rst_smp_async_n,
  input  logic                        rst_smp_fabric_n,
  input  logic                        scan_en,

  // AHB-Lite
  input  logic                        hsel,
  input  logic [11:0]                 haddr,
  input  logic [1:0]                  htrans,
  input  logic                        hwrite,
  input  logic [2:0]                  hsize,
  input  logic                        hready,
  input  logic [31:0]                 hwdata,
  output logic [31:0]                 hrdata,
  output logic                        hreadyout,
  output logic                        hresp,

  // commands, settings and configuration (pulses in clk_smp, data held by this block)
  output logic                        cmd_start,
  output logic                        cmd_apply,
  output logic [ELEMENTS-1:0]         element_apply,
  output settings_t                   settings,
  output element_cfg_t [ELEMENTS-1:0] sw_cfg,

  // state of the engine and the configuration (clk_smp levels)
  input  engine_status_t              status,
  input  logic [63:0]                 excluded_links,
  input  logic [7:0]                  excluded_count,

  // the solver's result, copied into the element registers (clk_smp4 pulse)
  input  logic                        solution_load,
  input  element_cfg_t [ELEMENTS-1:0] solution_cfg,

  // capture buffer read (clk_smp2)
  output logic                        cap_req,
  output logic [2:0]                  cap_buffer,
  output logic [7:0]                  cap_word,
  input  logic                        cap_done,
  input  logic                        cap_error,
  input  logic [47:0]                 cap_data,

  // result memory read (clk_smp4)
  output logic                        res_req,
  output logic [7:0]                  res_address,
  input  logic                        res_done,
  input  logic                        res_error,
  input  logic [63:0]                 res_data
);

  localparam logic [31:0] ID_VALUE = 32'h50AC_0100;

  typedef struct packed {
    logic id;
    logic ctrl;
    logic status;
    logic seed;
    logic tone;
    logic capture;
    logic solver;
    logic excluded_low;
    logic excluded_high;
    logic element;
    logic rx_pair;
    logic tx_pair;
    logic capture_select;
    logic capture_low;
    logic capture_high;
    logic result;
  } target_t;

  // seed, capture, solver and capture_select writes use the read select's bits
  typedef struct packed {
    logic ctrl;
    logic tone;
    logic element;
    logic rx_pair;
    logic tx_pair;
  } write_target_t;

  typedef struct packed {
    logic                id;
    logic                status;
    logic                seed;
    logic [3:0]          tone;
    logic                capture;
    logic                solver;
    logic                excluded_low;
    logic                excluded_high;
    logic [ELEMENTS-1:0] element;
    logic [ELEMENTS-1:0] rx_pair;
    logic [ELEMENTS-1:0] tx_pair;
    logic                capture_select;
    logic                capture_high;
  } read_select_t;

  // one word for each bit of read_select_t, in the same order
  typedef struct packed {
    logic [31:0]               id;
    logic [31:0]               status;
    logic [31:0]               seed;
    logic [3:0][31:0]          tone;
    logic [31:0]               capture;
    logic [31:0]               solver;
    logic [31:0]               excluded_low;
    logic [31:0]               excluded_high;
    logic [ELEMENTS-1:0][31:0] element;
    logic [ELEMENTS-1:0][31:0] rx_pair;
    logic [ELEMENTS-1:0][31:0] tx_pair;
    logic [31:0]               capture_select;
    logic [31:0]               capture_high;
  } read_source_t;

  function automatic target_t decode(input logic [11:2] word);
    target_t hit;
    logic    page0;
    logic    page1;
    page0              = word[11:8] == 4'h0;
    page1              = word[11:8] == 4'h1;
    hit                = '0;
    hit.id             = page0 && word[7:2] == 6'h00;
    hit.ctrl           = page0 && word[7:2] == 6'h01;
    hit.status         = page0 && word[7:2] == 6'h02;
    hit.seed           = page0 && word[7:2] == 6'h03;
    hit.tone           = page0 && word[7:4] == 4'h1;
    hit.capture        = page0 && word[7:2] == 6'h08;
    hit.solver         = page0 && word[7:2] == 6'h09;
    hit.excluded_low   = page0 && word[7:2] == 6'h0A;
    hit.excluded_high  = page0 && word[7:2] == 6'h0B;
    hit.element        = page0 && word[7:5] == 3'h2;
    hit.rx_pair        = page0 && word[7:5] == 3'h3;
    hit.tx_pair        = page0 && word[7:5] == 3'h4;
    hit.capture_select = page1 && word[7:2] == 6'h00;
    hit.capture_low    = page1 && word[7:2] == 6'h01;
    hit.capture_high   = page1 && word[7:2] == 6'h02;
    hit.result         = word[11];
    return hit;
  endfunction

  // address phase
  logic         transfer;
  target_t      address_target;
  read_select_t address_read_select;
  logic         address_mapped;
  logic         address_read_only;
  logic         address_locked_target;
  logic         address_waited_read;
  logic         address_error;
  logic         address_control_wait;
  logic         address_read_wait;

  // data phase
  logic          write_pending;
  logic [10:2]   data_address;
  write_target_t data_target;
  logic          control_waiting;
  logic          read_waiting;
  logic          read_result;
  logic          read_issued;
  logic          register_read;
  read_select_t  read_select;

  // register file
  logic [3:0]                  write_tone;
  logic [ELEMENTS-1:0]         write_element;
  logic [ELEMENTS-1:0]         write_rx_pair;
  logic [ELEMENTS-1:0]         write_tx_pair;
  element_cfg_t [ELEMENTS-1:0] element_cfg;
  logic [10:0]                 capture_select;
  logic [63:0]                 excluded_links_held;
  logic [7:0]                  excluded_count_held;

  // sample side as seen from hclk
  logic           ready;
  engine_status_t status_view;
  logic           solution_arrived;
  logic           solving_previous;
  logic           solving_hold;
  logic           solving_seen;
  logic           start_sent;
  logic           start_sent_next;
  logic           start_marked;
  logic           start_taken;
  logic           apply_taken;
  logic           start_queued;
  logic           apply_queued;
  logic           applied_mask;
  logic           applied_mask_next;
  logic           run_busy;
  logic           run_busy_next;
  logic           locked;
  logic           locked_next;

  // commands
  logic commit_control;
  logic control_refused;
  logic start_accept;
  logic apply_accept;
  logic start_commit;
  logic apply_commit;
  logic launch_start;
  logic launch_apply;
  logic command_idle;
  logic command_launch;
  logic carrying_start;
  logic carrying_apply;

  // memory reads
  logic        capture_idle;
  logic        capture_answered;
  logic        capture_answer_error;
  logic        result_idle;
  logic        result_answered;
  logic        result_answer_error;
  logic        read_launch;
  logic        read_answered;
  logic        read_answer_error;
  logic        read_complete;
  logic [31:0] read_answer;

  // read data
  logic [31:0]  status_word;
  read_source_t read_source;
  logic [31:0]  register_word;
  logic [31:0]  read_word;
  logic         read_data_load;
  logic         read_data_clock;
  logic         capture_high_clock;
  logic [15:0]  capture_high;

  // sample-side state
  pac_status_crossing u_status_crossing (
    .hclk            (hclk),
    .rst_fabric_n    (rst_smp_fabric_n),
    .clk_smp         (clk_smp),
    .clk_smp4        (clk_smp4),
    .rst_smp_n       (rst_smp_n),
    .rst_smp2_n      (rst_smp2_n),
    .rst_smp4_n      (rst_smp4_n),
    .status          (status),
    .solution_load   (solution_load),
    .ready           (ready),
    .status_view     (status_view),
    .solution_arrived(solution_arrived)
  );

  // SOLVING stays up until the solution has reached the element registers
  assign solving_seen = status_view.solving || solving_hold;

  // a START counts from its accepting edge, though it is only committed at the next
  assign start_marked = start_sent || start_taken;

  assign run_busy      = status_view.armed || status_view.running || solving_seen || start_marked;
  assign locked        = run_busy || status_view.solution_pending;
  assign run_busy_next = status_view.armed || status_view.running || solving_seen || start_sent_next || start_accept;
  assign locked_next   = run_busy_next || status_view.solution_pending;

  assign start_sent_next   = start_commit || (start_sent && !(status_view.armed || status_view.running || status_view.solving));
  assign applied_mask_next = status_view.applied && (applied_mask || start_commit);

  // this state belongs with the sample side, so it ignores the AHB reset; the sample
  // reset lasts longer than two hclk cycles, so nothing is queued or sent while SMP_READY is low
  always_ff @(posedge hclk or negedge rst_smp_fabric_n) begin
    if (!rst_smp_fabric_n) begin
      solving_previous <= 1'b0;
      solving_hold     <= 1'b0;
      start_sent       <= 1'b0;
      start_taken      <= 1'b0;
      apply_taken      <= 1'b0;
      start_queued     <= 1'b0;
      apply_queued     <= 1'b0;
      applied_mask     <= 1'b0;
    end else begin
      solving_previous <= status_view.solving;
      if (status_view.solving && !solving_previous) begin
        solving_hold <= 1'b1;
      end else if (solution_arrived) begin
        solving_hold <= 1'b0;
      end
      start_sent   <= start_sent_next;
      start_taken  <= start_accept;
      apply_taken  <= apply_accept;
      start_queued <= launch_start && !command_launch;
      apply_queued <= launch_apply && !command_launch;
      applied_mask <= applied_mask_next;
    end
  end

  // address phase decode
  assign transfer              = hsel && hready && hreadyout && (htrans == 2'b10 || htrans == 2'b11);
  assign address_target        = decode(haddr[11:2]);
  assign address_mapped        = |address_target;
  assign address_read_only     = address_target.id || address_target.status
                              || address_target.excluded_low || address_target.excluded_high
                              || address_target.capture_low || address_target.capture_high
                              || address_target.result;
  assign address_locked_target = address_target.seed || address_target.tone || address_target.capture
                              || address_target.solver || address_target.element
                              || address_target.rx_pair || address_target.tx_pair;
  assign address_waited_read   = !hwrite && (address_target.capture_low || address_target.result);

  assign address_error = hsize != 3'b010 || haddr[1:0] != 2'b00 || !address_mapped
                      || (hwrite && address_read_only)
                      || (hwrite && address_locked_target && locked_next)
                      || (address_waited_read && !ready);

  // the outcome of a CTRL write rests on its data whenever a command could be refused,
  // so those writes take one wait state to see hwdata behind the registered response
  assign address_control_wait = hwrite && address_target.ctrl && (!ready || locked_next);
  assign address_read_wait    = address_waited_read;

  // one-hot register read select, down to the tone and element
  always_comb begin
    address_read_select                = '0;
    address_read_select.id             = address_target.id;
    address_read_select.status         = address_target.status;
    address_read_select.seed           = address_target.seed;
    address_read_select.capture        = address_target.capture;
    address_read_select.solver         = address_target.solver;
    address_read_select.excluded_low   = address_target.excluded_low;
    address_read_select.excluded_high  = address_target.excluded_high;
    address_read_select.capture_select = address_target.capture_select;
    address_read_select.capture_high   = address_target.capture_high;
    for (int k = 0; k < 4; k++) begin
      address_read_select.tone[k] = address_target.tone && haddr[3:2] == 2'(k);
    end
    for (int e = 0; e < ELEMENTS; e++) begin
      address_read_select.element[e] = address_target.element && haddr[4:2] == 3'(e);
      address_read_select.rx_pair[e] = address_target.rx_pair && haddr[4:2] == 3'(e);
      address_read_select.tx_pair[e] = address_target.tx_pair && haddr[4:2] == 3'(e);
    end
  end

  // commands
  assign commit_control  = (write_pending && data_target.ctrl) || (control_waiting && !control_refused);
  assign control_refused = (hwdata[0] && (!ready || run_busy)) || (hwdata[1] && (!ready || locked));
  assign start_accept    = commit_control && hwdata[0];
  assign apply_accept    = commit_control && hwdata[1];

  // A command is committed one edge after its acceptance, and dropped there when the AHB reset
  // was low at the accepting edge. This edge is the first at which the reset can be seen in step
  // with hclk, and the request still leaves from it.
  assign start_commit   = start_taken && hresetn_sampled;
  assign apply_commit   = apply_taken && hresetn_sampled;
  assign launch_start   = start_queued || start_commit;
  assign launch_apply   = apply_queued || apply_commit;
  assign command_launch = command_idle && (launch_start || launch_apply);

  pac_handshake_command #(
    .APPLY_COPIES(ELEMENTS)
  ) u_command (
    .hclk          (hclk),
    .rst_request_n (rst_smp_async_n),
    .rst_fabric_n  (rst_smp_fabric_n),
    .launch        (command_launch),
    .launch_start  (launch_start),
    .launch_apply  (launch_apply),
    .idle          (command_idle),
    .carrying_start(carrying_start),
    .carrying_apply(carrying_apply),
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .cmd_start     (cmd_start),
    .cmd_apply     (cmd_apply),
    .cmd_apply_copy(element_apply)
  );

  // memory reads
  assign read_launch = read_waiting && !read_issued && (read_result ? result_idle : capture_idle);

  pac_handshake_read #(
    .REQUEST_WIDTH(11)
  ) u_capture_read (
    .hclk         (hclk),
    .rst_request_n(rst_smp_async_n),
    .rst_fabric_n (rst_smp_fabric_n),
    .launch      (read_launch && !read_result),
    .launch_data (capture_select),
    .idle        (capture_idle),
    .answered    (capture_answered),
    .answer_error(capture_answer_error),
    .clk_memory  (clk_smp2),
    .rst_memory_n(rst_smp2_n),
    .request     (cap_req),
    .request_data({cap_buffer, cap_word}),
    .done        (cap_done),
    .error       (cap_error)
  );

  pac_handshake_read #(
    .REQUEST_WIDTH(8)
  ) u_result_read (
    .hclk         (hclk),
    .rst_request_n(rst_smp_async_n),
    .rst_fabric_n (rst_smp_fabric_n),
    .launch      (read_launch && read_result),
    .launch_data (data_address[10:3]),
    .idle        (result_idle),
    .answered    (result_answered),
    .answer_error(result_answer_error),
    .clk_memory  (clk_smp4),
    .rst_memory_n(rst_smp4_n),
    .request     (res_req),
    .request_data(res_address),
    .done        (res_done),
    .error       (res_error)
  );

  assign read_answered     = read_issued && (read_result ? result_answered : capture_answered);
  assign read_answer_error = read_result ? result_answer_error : capture_answer_error;
  assign read_complete     = read_waiting && ready && read_answered && !read_answer_error;

  always_comb begin
    if (!read_result) begin
      read_answer = cap_data[31:0];
    end else if (data_address[2]) begin
      read_answer = res_data[63:32];
    end else begin
      read_answer = res_data[31:0];
    end
  end

  // Response. The AHB reset clears it at once, so the bus sees OKAY and no wait state from the
  // moment it falls.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout     <= 1'b1;
      hresp         <= 1'b0;
      read_waiting  <= 1'b0;
      read_result   <= 1'b0;
      read_issued   <= 1'b0;
      register_read <= 1'b0;
    end else begin
      register_read <= 1'b0;
      if (read_launch) begin
        read_issued <= 1'b1;
      end
      if (read_waiting) begin
        if (!ready || (read_answered && read_answer_error)) begin
          hreadyout    <= 1'b0;
          hresp        <= 1'b1;
          read_waiting <= 1'b0;
          read_issued  <= 1'b0;
        end else if (read_answered) begin
          hreadyout    <= 1'b1;
          read_waiting <= 1'b0;
          read_issued  <= 1'b0;
        end
      end else if (control_waiting) begin
        if (control_refused) begin
          hreadyout <= 1'b0;
          hresp     <= 1'b1;
        end else begin
          hreadyout <= 1'b1;
        end
      end else if (hresp && !hreadyout) begin
        hreadyout <= 1'b1;
      end else if (register_read) begin
        hreadyout <= 1'b1;
      end else if (transfer) begin
        if (address_error) begin
          hreadyout <= 1'b0;
          hresp     <= 1'b1;
        end else if (address_control_wait) begin
          hreadyout <= 1'b0;
          hresp     <= 1'b0;
        end else if (address_read_wait) begin
          hreadyout    <= 1'b0;
          hresp        <= 1'b0;
          read_waiting <= 1'b1;
          read_result  <= address_target.result;
        end else if (!hwrite) begin
          hreadyout     <= 1'b0;
          hresp         <= 1'b0;
          register_read <= 1'b1;
        end else begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
        end
      end else begin
        hreadyout <= 1'b1;
        hresp     <= 1'b0;
      end
    end
  end

  // Write data phase and CTRL wait state. They take the AHB reset on an hclk edge, as the
  // registers and the commands that they drive do, so that a command and its APPLY snapshot are
  // both taken at the accepting edge or both left. A transfer never meets a waiting state, so
  // the address phase alone decides them.
  always_ff @(posedge hclk or negedge hresetn_step) begin
    if (!hresetn_step) begin
      write_pending   <= 1'b0;
      control_waiting <= 1'b0;
    end else begin
      write_pending   <= transfer && !address_error && !address_control_wait && !address_read_wait && hwrite;
      control_waiting <= transfer && !address_error && address_control_wait;
    end
  end

  // Address phase registers, loaded on every transfer. A transfer needs hreadyout high, so it
  // never meets a waiting state of the response, and the plain enable keeps hwdata and the
  // response state out of their inputs.
  always_ff @(posedge hclk or negedge hresetn_step) begin
    if (!hresetn_step) begin
      data_address <= '0;
      data_target  <= '0;
    end else if (transfer) begin
      data_address <= haddr[10:2];
      data_target  <= '{
        ctrl:    address_target.ctrl,
        tone:    address_target.tone,
        element: address_target.element,
        rx_pair: address_target.rx_pair,
        tx_pair: address_target.tx_pair
      };
    end
  end

  // The read select is used only in the cycle after a transfer, the wait state of a register read
  // or the data phase of a write, so it is loaded in every cycle and hready stays out of its
  // input (gr-4: ahb_hready through six fan-out levels into read_select, -0.14 ns).
  always_ff @(posedge hclk or negedge hresetn_step) begin
    if (!hresetn_step) begin
      read_select <= '0;
    end else begin
      read_select <= address_read_select;
    end
  end

  // register writes
  for (genvar e = 0; e < ELEMENTS; e++) begin : g_write
    assign write_element[e] = write_pending && data_target.element && data_address[4:2] == 3'(e);
    assign write_rx_pair[e] = write_pending && data_target.rx_pair && data_address[4:2] == 3'(e);
    assign write_tx_pair[e] = write_pending && data_target.tx_pair && data_address[4:2] == 3'(e);
  end

  for (genvar k = 0; k < 4; k++) begin : g_tone_write
    assign write_tone[k] = write_pending && data_target.tone && data_address[3:2] == 2'(k);
  end

  pac_register_file u_registers (
    .hclk                (hclk),
    .hresetn             (hresetn_step),
    .scan_en             (scan_en),
    .write_data          (hwdata),
    .write_seed          (write_pending && read_select.seed),
    .write_tone          (write_tone),
    .write_capture       (write_pending && read_select.capture),
    .write_solve         (write_pending && read_select.solver),
    .write_element       (write_element),
    .write_rx_pair       (write_rx_pair),
    .write_tx_pair       (write_tx_pair),
    .write_capture_select(write_pending && read_select.capture_select),
    .copy_solution       (solution_arrived),
    .solution_cfg        (solution_cfg),
    .excluded_links      (excluded_links),
    .excluded_count      (excluded_count),
    .take_apply          (apply_commit),
    .load_apply          (command_launch && launch_apply),
    .settings_hold       (carrying_start),
    .settings            (settings),
    .element_cfg         (element_cfg),
    .capture_select      (capture_select),
    .excluded_links_held (excluded_links_held),
    .excluded_count_held (excluded_count_held),
    .apply_cfg           (sw_cfg)
  );

  // Status word. A register read is answered in its wait cycle, after any command written just
  // before it has been taken, so the registered state already counts that command.
  always_comb begin
    status_word        = '0;
    status_word[0]     = status_view.armed || (start_marked && !status_view.running && !status_view.solving);
    status_word[1]     = status_view.running;
    status_word[2]     = status_view.meas_done && !start_marked;
    status_word[3]     = solving_seen;
    status_word[4]     = status_view.solution_pending;
    status_word[5]     = status_view.applied && !applied_mask && !start_taken;
    status_word[6]     = status_view.apply_pending || apply_taken || apply_queued || carrying_apply;
    status_word[7]     = ready;
    status_word[8]     = status_view.edge_peak && !start_marked;
    status_word[9]     = status_view.align_error && !start_marked;
    status_word[10]    = status_view.clip && !start_marked;
    status_word[23:16] = excluded_count_held;
    status_word[31:24] = 8'(LAG_LANES);
  end

  // Register reads take one wait state. The select is decoded in the address phase and registered,
  // so the wait cycle has only an AND-OR of registers to hrdata, reduced as a tree for each bit.
  always_comb begin
    read_source                = '0;
    read_source.id             = ID_VALUE;
    read_source.status         = status_word;
    read_source.seed           = {17'd0, settings.seed};
    for (int k = 0; k < 4; k++) begin
      read_source.tone[k] = {16'd0, settings.tone_step[k]};
    end
    read_source.capture        = {16'd0, settings.lag_base, 2'd0, settings.capture_offset};
    read_source.solver         = {settings.slope, 1'b0, settings.iterations, 4'd0, settings.threshold};
    read_source.excluded_low   = excluded_links_held[31:0];
    read_source.excluded_high  = excluded_links_held[63:32];
    for (int e = 0; e < ELEMENTS; e++) begin
      read_source.element[e] = {21'd0, element_cfg[e].lo_code, element_cfg[e].tx_delay, element_cfg[e].rx_delay};
      read_source.rx_pair[e] = {16'd0, element_cfg[e].rx_sin, element_cfg[e].rx_cos};
      read_source.tx_pair[e] = {16'd0, element_cfg[e].tx_sin, element_cfg[e].tx_cos};
    end
    read_source.capture_select = {21'd0, capture_select};
    read_source.capture_high   = {16'd0, capture_high};
  end

  for (genvar b = 0; b < 32; b++) begin : g_read_bit
    logic [$bits(read_select_t)-1:0] selected;

    for (genvar source = 0; source < $bits(read_select_t); source++) begin : g_source
      assign selected[source] = read_select[source] && read_source[32 * source + b];
    end

    assign register_word[b] = |selected;
  end

  assign read_word = register_word;

  // read data
  assign read_data_load = register_read || read_complete;

  pac_clock_gate u_read_data_gate (
    .clk_in     (hclk),
    .enable     (read_data_load),
    .test_enable(scan_en),
    .clk_out    (read_data_clock)
  );

  always_ff @(posedge read_data_clock or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (read_waiting) begin
      hrdata <= read_answer;
    end else begin
      hrdata <= read_word;
    end
  end

  // CAPDATA_HI, latched by a CAPDATA_LO read
  pac_clock_gate u_capture_high_gate (
    .clk_in     (hclk),
    .enable     (read_complete && !read_result),
    .test_enable(scan_en),
    .clk_out    (capture_high_clock)
  );

  always_ff @(posedge capture_high_clock or negedge hresetn) begin
    if (!hresetn) begin
      capture_high <= '0;
    end else begin
      capture_high <= cap_data[47:32];
    end
  end

  // bus rules relied on
  // hready is this slave's hreadyout while its data phase is stretched
  assert property (@(posedge hclk) disable iff (!hresetn) !hreadyout |-> !hready);

  // ERROR takes two cycles, the first with hreadyout low
  assert property (@(posedge hclk) disable iff (!hresetn) !hresp |=> !hresp || !hreadyout);
  assert property (@(posedge hclk) disable iff (!hresetn)
    hresp && !hreadyout && !read_waiting && !control_waiting |=> hresp && hreadyout);

  // a transfer meets none of the waiting states, as the address phase registers assume
  assert property (@(posedge hclk) disable iff (!hresetn)
    transfer |-> !(read_waiting || control_waiting || register_read));

endmodule
