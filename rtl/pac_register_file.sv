module pac_register_file
  import pac_pkg::*;
(
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        scan_en,

  // software writes
  input  logic [31:0]                 write_data,
  input  logic                        write_seed,
  input  logic [3:0]                  write_tone,
  input  logic                        write_capture,
  input  logic                        write_solve,
  input  logic [ELEMENTS-1:0]         write_element,
  input  logic [ELEMENTS-1:0]         write_rx_pair,
  input  logic [ELEMENTS-1:0]         write_tx_pair,
  input  logic                        write_capture_select,

  // solver result
  input  logic                        copy_solution,
  input  element_cfg_t [ELEMENTS-1:0] solution_cfg,
  input  logic [63:0]                 excluded_links,
  input  logic [7:0]                  excluded_count,

  // APPLY committed (one edge after its acceptance), and its copy for the sample side at launch
  input  logic                        take_apply,
  input  logic                        load_apply,

  // a START's request in flight, whose settings the sample side may be taking
  input  logic                        settings_hold,

  output settings_t                   settings,
  output element_cfg_t [ELEMENTS-1:0] element_cfg,
  output logic [10:0]                 capture_select,
  output logic [63:0]                 excluded_links_held,
  output logic [7:0]                  excluded_count_held,
  output element_cfg_t [ELEMENTS-1:0] apply_cfg
);

  logic             seed_clock;
  logic [3:0]       tone_clock;
  logic             capture_clock;
  logic             solve_clock;
  logic             capture_select_clock;
  logic             excluded_clock;
  logic             snapshot_clock;
  logic             apply_clock;
  logic             settings_reset_due;
  logic             settings_reset_held;
  logic             settings_reset_n;

  element_cfg_t [ELEMENTS-1:0] apply_snapshot;

  logic [14:0]      seed;
  logic [3:0][15:0] tone_step;
  logic [5:0]       capture_offset;
  logic [7:0]       lag_base;
  logic [11:0]      threshold;
  logic [2:0]       iterations;
  logic [11:0]      slope;

  // settings reset
  // The sample side takes the settings when a START arrives, so an AHB reset leaves them as
  // they are while a START's request is in flight, and clears them once its handshake has ended.
  always_ff @(posedge hclk) begin
    settings_reset_due  <= (!hresetn || settings_reset_due) && settings_hold;
    settings_reset_held <= (!hresetn || settings_reset_due) && !settings_hold;
  end

  // scan shifts through the register above, so it must not clear the settings meanwhile
  assign settings_reset_n = !settings_reset_held || scan_en;

  // seed
  pac_clock_gate u_seed_gate (
    .clk_in     (hclk),
    .enable     (write_seed),
    .test_enable(scan_en),
    .clk_out    (seed_clock)
  );

  always_ff @(posedge seed_clock or negedge settings_reset_n) begin
    if (!settings_reset_n) begin
      seed <= 15'd1;
    end else begin
      seed <= write_data[14:0];
    end
  end

  // tone steps
  for (genvar k = 0; k < 4; k++) begin : g_tone
    logic [15:0] step;

    pac_clock_gate u_tone_gate (
      .clk_in     (hclk),
      .enable     (write_tone[k]),
      .test_enable(scan_en),
      .clk_out    (tone_clock[k])
    );

    always_ff @(posedge tone_clock[k] or negedge settings_reset_n) begin
      if (!settings_reset_n) begin
        step <= 16'(k * 16'h1000);
      end else begin
        step <= write_data[15:0];
      end
    end

    assign tone_step[k] = step;
  end

  // capture offset and lag base
  pac_clock_gate u_capture_gate (
    .clk_in     (hclk),
    .enable     (write_capture),
    .test_enable(scan_en),
    .clk_out    (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge settings_reset_n) begin
    if (!settings_reset_n) begin
      capture_offset <= 6'd16;
      lag_base       <= 8'd0;
    end else begin
      capture_offset <= write_data[5:0];
      lag_base       <= write_data[15:8];
    end
  end

  // solver settings
  pac_clock_gate u_solve_gate (
    .clk_in     (hclk),
    .enable     (write_solve),
    .test_enable(scan_en),
    .clk_out    (solve_clock)
  );

  always_ff @(posedge solve_clock or negedge settings_reset_n) begin
    if (!settings_reset_n) begin
      threshold  <= 12'd64;
      iterations <= 3'd4;
      slope      <= 12'd0;
    end else begin
      threshold  <= write_data[11:0];
      iterations <= write_data[18:16];
      slope      <= write_data[31:20];
    end
  end

  always_comb begin
    settings                = '0;
    settings.slope          = slope;
    settings.iterations     = iterations;
    settings.threshold      = threshold;
    settings.lag_base       = lag_base;
    settings.capture_offset = capture_offset;
    settings.tone_step      = tone_step;
    settings.seed           = seed;
  end

  // element registers, written by software or by the solution copy
  for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
    logic       element_clock;
    logic       rx_pair_clock;
    logic       tx_pair_clock;
    logic [2:0] lo_code;
    logic [3:0] tx_delay;
    logic [3:0] rx_delay;
    logic [7:0] rx_cos;
    logic [7:0] rx_sin;
    logic [7:0] tx_cos;
    logic [7:0] tx_sin;

    pac_clock_gate u_element_gate (
      .clk_in     (hclk),
      .enable     (write_element[e] || copy_solution),
      .test_enable(scan_en),
      .clk_out    (element_clock)
    );

    pac_clock_gate u_rx_pair_gate (
      .clk_in     (hclk),
      .enable     (write_rx_pair[e] || copy_solution),
      .test_enable(scan_en),
      .clk_out    (rx_pair_clock)
    );

    pac_clock_gate u_tx_pair_gate (
      .clk_in     (hclk),
      .enable     (write_tx_pair[e] || copy_solution),
      .test_enable(scan_en),
      .clk_out    (tx_pair_clock)
    );

    always_ff @(posedge element_clock or negedge hresetn) begin
      if (!hresetn) begin
        lo_code  <= ELEMENT_CFG_RESET.lo_code;
        tx_delay <= ELEMENT_CFG_RESET.tx_delay;
        rx_delay <= ELEMENT_CFG_RESET.rx_delay;
      end else if (copy_solution) begin
        lo_code  <= solution_cfg[e].lo_code;
        tx_delay <= solution_cfg[e].tx_delay;
        rx_delay <= solution_cfg[e].rx_delay;
      end else begin
        lo_code  <= write_data[10:8];
        tx_delay <= write_data[7:4];
        rx_delay <= write_data[3:0];
      end
    end

    always_ff @(posedge rx_pair_clock or negedge hresetn) begin
      if (!hresetn) begin
        rx_cos <= ELEMENT_CFG_RESET.rx_cos;
        rx_sin <= ELEMENT_CFG_RESET.rx_sin;
      end else if (copy_solution) begin
        rx_cos <= solution_cfg[e].rx_cos;
        rx_sin <= solution_cfg[e].rx_sin;
      end else begin
        rx_cos <= write_data[7:0];
        rx_sin <= write_data[15:8];
      end
    end

    always_ff @(posedge tx_pair_clock or negedge hresetn) begin
      if (!hresetn) begin
        tx_cos <= ELEMENT_CFG_RESET.tx_cos;
        tx_sin <= ELEMENT_CFG_RESET.tx_sin;
      end else if (copy_solution) begin
        tx_cos <= solution_cfg[e].tx_cos;
        tx_sin <= solution_cfg[e].tx_sin;
      end else begin
        tx_cos <= write_data[7:0];
        tx_sin <= write_data[15:8];
      end
    end

    assign element_cfg[e] = '{
      lo_code:  lo_code,
      tx_sin:   tx_sin,
      tx_cos:   tx_cos,
      rx_sin:   rx_sin,
      rx_cos:   rx_cos,
      tx_delay: tx_delay,
      rx_delay: rx_delay
    };
  end

  // capture word select
  pac_clock_gate u_capture_select_gate (
    .clk_in     (hclk),
    .enable     (write_capture_select),
    .test_enable(scan_en),
    .clk_out    (capture_select_clock)
  );

  always_ff @(posedge capture_select_clock or negedge hresetn) begin
    if (!hresetn) begin
      capture_select <= '0;
    end else begin
      capture_select <= write_data[10:0];
    end
  end

  // excluded links of the last run
  pac_clock_gate u_excluded_gate (
    .clk_in     (hclk),
    .enable     (copy_solution),
    .test_enable(scan_en),
    .clk_out    (excluded_clock)
  );

  always_ff @(posedge excluded_clock or negedge hresetn) begin
    if (!hresetn) begin
      excluded_links_held <= '0;
      excluded_count_held <= '0;
    end else begin
      excluded_links_held <= excluded_links;
      excluded_count_held <= excluded_count;
    end
  end

  // APPLY snapshot
  // An APPLY is committed one edge after its acceptance when the AHB reset was high at the
  // accepting edge; no register write or AHB reset then changes the element registers between
  // the two edges, so the snapshot taken at the commit
  // holds them as they were at the acceptance. An APPLY dropped there leaves the snapshot that
  // a waiting APPLY carries. The snapshot has no reset, so an AHB reset while the APPLY waits
  // for the handshake cannot clear it; a sample reset drops the queued APPLY instead.
  pac_clock_gate u_snapshot_gate (
    .clk_in     (hclk),
    .enable     (take_apply),
    .test_enable(scan_en),
    .clk_out    (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    apply_snapshot <= element_cfg;
  end

  // copy held for the sample side
  // the lanes take it a few sample cycles after the request leaves, and a later APPLY
  // committed meanwhile waits in the snapshot, so this copy stays still until then; a request
  // that leaves at the commit itself carries the element registers that the snapshot takes
  pac_clock_gate u_apply_gate (
    .clk_in     (hclk),
    .enable     (load_apply),
    .test_enable(scan_en),
    .clk_out    (apply_clock)
  );

  always_ff @(posedge apply_clock) begin
    apply_cfg <= take_apply ? element_cfg : apply_snapshot;
  end

endmodule
