module pac_lane_config
  import pac_pkg::*;
(
  input  logic                        clk_smp,
  input  logic                        clk_smp4,
  input  logic                        rst_smp_n,
  input  logic                        rst_smp4_n,
  input  logic                        scan_en,

  input  logic                        release_frame,

  // software configuration, loaded by APPLY (clk_smp pulse)
  input  logic                        sw_apply,
  input  element_cfg_t [ELEMENTS-1:0] sw_cfg,

  // accepted START (clk_smp pulse), ends the applied state
  input  logic                        sw_start,

  // solver result, loaded on a one-cycle clk_smp4 pulse
  input  logic                        solution_load,
  input  element_cfg_t [ELEMENTS-1:0] solution_cfg,

  // no release applies anything while a run is in its rounds or solve
  input  logic                        apply_block,

  // in force, and what a release in this cycle puts in force
  output element_cfg_t [ELEMENTS-1:0] active_cfg,
  output element_cfg_t [ELEMENTS-1:0] release_cfg,
  output logic [23:0]                 lo_phase,
  output logic                        apply_pending,
  output logic                        solution_pending,
  output logic                        applied
);

  element_cfg_t [ELEMENTS-1:0] next_cfg;
  element_cfg_t [ELEMENTS-1:0] solution_held;
  logic                        solution_seen;
  logic                        solution_take;
  logic                        use_solution;
  logic                        use_next;
  logic                        release_open;
  logic [ELEMENTS-1:0]         next_clock;
  logic [ELEMENTS-1:0]         solution_clock;
  logic [ELEMENTS-1:0]         active_clock;
  logic [1:0]                  divider_phase;
  logic [23:0]                 lo_code_held;

  // clk_smp sees the clk_smp4 pulse for four cycles, so take it in the first one only
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      solution_seen <= 1'b0;
    end else begin
      solution_seen <= solution_load;
    end
  end

  assign solution_take = solution_load & !solution_seen;

  // selection for the release in this cycle
  assign release_open = !apply_block;
  assign use_solution = release_open & solution_pending;
  assign use_next     = release_open & apply_pending & !solution_pending;

  for (genvar element = 0; element < ELEMENTS; element++) begin : g_element
    assign release_cfg[element] = use_solution ? solution_held[element] :
                                  use_next     ? next_cfg[element] :
                                                 active_cfg[element];

    // next configuration
    pac_clock_gate u_next_gate (
      .clk_in     (clk_smp),
      .enable     (sw_apply),
      .test_enable(scan_en),
      .clk_out    (next_clock[element])
    );

    element_cfg_t next_bank;

    always_ff @(posedge next_clock[element] or negedge rst_smp_n) begin
      if (!rst_smp_n) begin
        next_bank <= ELEMENT_CFG_RESET;
      end else begin
        next_bank <= sw_cfg[element];
      end
    end

    assign next_cfg[element] = next_bank;

    // solution
    pac_clock_gate u_solution_gate (
      .clk_in     (clk_smp),
      .enable     (solution_take),
      .test_enable(scan_en),
      .clk_out    (solution_clock[element])
    );

    element_cfg_t solution_bank;

    always_ff @(posedge solution_clock[element] or negedge rst_smp_n) begin
      if (!rst_smp_n) begin
        solution_bank <= ELEMENT_CFG_RESET;
      end else begin
        solution_bank <= solution_cfg[element];
      end
    end

    assign solution_held[element] = solution_bank;

    // configuration in force
    pac_clock_gate u_active_gate (
      .clk_in     (clk_smp),
      .enable     (release_frame),
      .test_enable(scan_en),
      .clk_out    (active_clock[element])
    );

    element_cfg_t active_bank;

    always_ff @(posedge active_clock[element] or negedge rst_smp_n) begin
      if (!rst_smp_n) begin
        active_bank <= ELEMENT_CFG_RESET;
      end else begin
        active_bank <= release_cfg[element];
      end
    end

    assign active_cfg[element] = active_bank;
  end

  // Applying a solution also retires a pending APPLY, because the solution stands in for the next
  // configuration. A new request in the release cycle stays pending for the following release.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      apply_pending    <= 1'b0;
      solution_pending <= 1'b0;
      applied          <= 1'b0;
    end else begin
      if (sw_apply) begin
        apply_pending <= 1'b1;
      end else if (release_frame && release_open) begin
        apply_pending <= 1'b0;
      end

      if (solution_take) begin
        solution_pending <= 1'b1;
      end else if (release_frame && release_open) begin
        solution_pending <= 1'b0;
      end

      if (release_frame && use_solution) begin
        applied <= 1'b1;
      end else if (sw_start) begin
        applied <= 1'b0;
      end
    end
  end

  // copy of the clock divider, which counts down in step with this one; clk_smp4 rises as it leaves 00
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      divider_phase <= 2'b00;
    end else begin
      divider_phase <= divider_phase - 2'd1;
    end
  end

  // The codes for clk_smp4 change only on clk_smp edges where clk_smp4 does not rise. A release on a
  // clk_smp4 edge then reaches lo_phase four cycles later in hardware and in a zero-delay simulation
  // alike, where clk_smp4, coming from a register, would otherwise see the new value at once.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      lo_code_held <= '0;
    end else if (divider_phase != 2'b00) begin
      for (int element = 0; element < ELEMENTS; element++) begin
        lo_code_held[3*element +: 3] <= release_frame ? release_cfg[element].lo_code : active_cfg[element].lo_code;
      end
    end
  end

  always_ff @(posedge clk_smp4 or negedge rst_smp4_n) begin
    if (!rst_smp4_n) begin
      lo_phase <= '0;
    end else begin
      lo_phase <= lo_code_held;
    end
  end

  assert property (@(posedge clk_smp) disable iff (!rst_smp_n) !apply_block || release_cfg == active_cfg);

endmodule
