module pac_lane_config
  import pac_pkg::*;
(
  input  logic                        clk_smp,
  input  logic                        clk_smp4,
  input  logic                        rst_smp_n,
  input  logic                        rst_smp4_n,
  input  logic                        test_mode,
  input  logic                        scan_en,

  input  logic                        release_frame,
  // copies for each element's banks, two of the load (coefficients, delays and LO code)
  input  logic [ELEMENTS-1:0]         element_release,
  input  logic [ELEMENTS-1:0]         element_apply,
  input  logic [ELEMENTS-1:0][1:0]    element_solution_load,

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
  // its copies, one register for each element's release selection
  input  logic [ELEMENTS-1:0]         element_apply_block,

  // in force, and what a release in this cycle puts in force
  output element_cfg_t [ELEMENTS-1:0] active_cfg,
  output element_cfg_t [ELEMENTS-1:0] release_cfg,
  // release_cfg's receive and transmit delays are 0, from registers of their own
  output logic [ELEMENTS-1:0]         release_rx_bypass,
  output logic [ELEMENTS-1:0]         release_tx_bypass,
  output logic [23:0]                 lo_phase,
  output logic                        apply_pending,
  output logic                        solution_pending,
  output logic                        applied
);

  // the assertions read the reset as well
  /* verilator lint_off SYNCASYNCNET */
  logic                        rst_local_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                        solution_seen;
  logic                        solution_take;
  logic                        release_open;
  logic                        release_taken;
  logic                        open_update;
  logic                        apply_update;
  logic                        solution_update_pending;
  logic                        use_solution_update;
  logic                        use_next_update;
  logic                        release_change;
  logic                        apply_enable;
  logic                        active_enable;
  logic                        release_common;
  logic [ELEMENTS-1:0]         next_clock;
  logic [ELEMENTS-1:0]         solution_clock;
  logic [ELEMENTS-1:0]         active_clock;
  logic [ELEMENTS-1:0]         release_clock;
  logic [1:0]                  divider_phase;
  logic [23:0]                 lo_code_held;

  // the reset tree of the clk_smp banks starts here
  pac_reset_sync u_reset (
    .clk        (clk_smp),
    .rst_async_n(rst_smp_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_local_n)
  );

  // clk_smp sees the clk_smp4 pulse for four cycles, so take it in the first one only
  always_ff @(posedge clk_smp or negedge rst_local_n) begin
    if (!rst_local_n) begin
      solution_seen <= 1'b0;
    end else begin
      solution_seen <= solution_load;
    end
  end

  assign solution_take = solution_load & !solution_seen;

  // Applying a solution also retires a pending APPLY, because the solution stands in for the next
  // configuration. A new request in the release cycle stays pending for the following release.
  assign release_taken           = release_frame & release_open;
  assign apply_update            = sw_apply | (apply_pending & !release_taken);
  assign solution_update_pending = solution_take | (solution_pending & !release_taken);

  // The block falls on the edge that takes the solution, because the engine ends its solve with the
  // load. It rises only after the release that starts a run, which has just emptied both requests.
  assign open_update = !apply_block | solution_take;

  assign use_solution_update = open_update & solution_update_pending;
  assign use_next_update     = open_update & apply_update & !solution_update_pending;

  always_ff @(posedge clk_smp or negedge rst_local_n) begin
    if (!rst_local_n) begin
      apply_pending    <= 1'b0;
      solution_pending <= 1'b0;
      release_open     <= 1'b1;
      applied          <= 1'b0;
    end else begin
      apply_pending    <= apply_update;
      solution_pending <= solution_update_pending;
      release_open     <= open_update;

      if (release_taken && solution_pending) begin
        applied <= 1'b1;
      end else if (sw_start) begin
        applied <= 1'b0;
      end
    end
  end

  // release_cfg is a bank of its own, loaded with what the next cycle's release would put in force,
  // so the wide selection and its controls stay off the wires to the lanes
  assign release_change = sw_apply | solution_take | release_frame | (open_update != release_open);

  // The gates stay open in reset. A simulator applies an asynchronous reset only on an edge, and a
  // reset that is already low at power-up gives none, so a bank would keep its start value.
  // The incoming reset opens them: it asserts with the local one and is released two cycles ahead
  // of it, while the banks are still held, and it is a small net where the local reset is not.
  //
  // The release gate opens on a superset of the cycles that change its bank, made of registers
  // only, because its enable closes at a gate that the tree clocks about 1.7 ns ahead of the
  // registers, and solution_load comes from clk_smp4 (cts-4: -0.45 ns after repair). A load in a
  // cycle without a change writes the value that the bank already holds, since release_next
  // equals the release bank whenever release_change is low (asserted below). The superset:
  // solution_take needs solution_load, and open_update differs from release_open only with
  // apply_block high, release_open low or solution_take.
  //
  // Each element's banks lie beside its lane, so each element decides its own loads from its own
  // copies of the release, the APPLY and the solver's load, and no register steers all eight banks
  // across the core (gr-4: solution_load into every release bank, -1.06 ns). The load has two
  // copies, one for the coefficients and one for the delays and LO code, since those groups feed
  // the rotator and the FIFO. The pending and open flags stay shared, as they have few loads.
  //
  // The gate enables keep their shared terms, so that the incoming reset gains few loads. Only the
  // solution and release gates take the element's copies, since the load comes from clk_smp4.
  assign apply_enable   = sw_apply | !rst_smp_n;
  assign active_enable  = release_frame | !rst_smp_n;
  assign release_common = apply_block | !release_open | !rst_smp_n;

  for (genvar element = 0; element < ELEMENTS; element++) begin : g_element
    logic [1:0] element_seen;
    logic [1:0] element_take;
    logic element_taken;
    logic element_apply_update;
    logic use_solution;
    logic use_next;

    always_ff @(posedge clk_smp or negedge rst_local_n) begin
      if (!rst_local_n) begin
        element_seen <= '0;
      end else begin
        element_seen <= element_solution_load[element];
      end
    end

    // A solution being taken overrides every other source, so its select comes last, one gate
    // behind the solver's copy, and the other selects are made without it.
    assign element_take         = element_solution_load[element] & ~element_seen;
    assign element_taken        = element_release[element] & release_open;
    assign element_apply_update = element_apply[element] | (apply_pending & !element_taken);
    assign use_solution         = !element_apply_block[element] & solution_pending & !element_taken;
    assign use_next             = !element_apply_block[element] & element_apply_update & !use_solution;

    // next configuration
    pac_clock_gate u_next_gate (
      .clk_in     (clk_smp),
      .enable     (apply_enable),
      .test_enable(scan_en),
      .clk_out    (next_clock[element])
    );

    element_cfg_t next_bank;

    always_ff @(posedge next_clock[element] or negedge rst_local_n) begin
      if (!rst_local_n) begin
        next_bank <= ELEMENT_CFG_RESET;
      end else begin
        next_bank <= sw_cfg[element];
      end
    end

    // solution
    pac_clock_gate u_solution_gate (
      .clk_in     (clk_smp),
      .enable     (element_take[0] | !rst_smp_n),
      .test_enable(scan_en),
      .clk_out    (solution_clock[element])
    );

    element_cfg_t solution_bank;

    always_ff @(posedge solution_clock[element] or negedge rst_local_n) begin
      if (!rst_local_n) begin
        solution_bank <= ELEMENT_CFG_RESET;
      end else begin
        solution_bank <= solution_cfg[element];
      end
    end

    // configuration in force
    pac_clock_gate u_active_gate (
      .clk_in     (clk_smp),
      .enable     (active_enable),
      .test_enable(scan_en),
      .clk_out    (active_clock[element])
    );

    element_cfg_t active_bank;

    always_ff @(posedge active_clock[element] or negedge rst_local_n) begin
      if (!rst_local_n) begin
        active_bank <= ELEMENT_CFG_RESET;
      end else begin
        active_bank <= release_cfg[element];
      end
    end

    assign active_cfg[element] = active_bank;

    // configuration for a release
    element_cfg_t next_update;
    element_cfg_t active_update;
    element_cfg_t release_held;
    element_cfg_t release_next;
    element_cfg_t release_bank;

    assign next_update   = element_apply[element] ? sw_cfg[element] : next_bank;
    assign active_update = element_release[element] ? release_bank : active_bank;
    assign release_held  = use_solution ? solution_bank : use_next ? next_update : active_update;

    always_comb begin
      release_next = release_held;
      if (element_take[0]) begin
        release_next.rx_cos = solution_cfg[element].rx_cos;
        release_next.rx_sin = solution_cfg[element].rx_sin;
        release_next.tx_cos = solution_cfg[element].tx_cos;
        release_next.tx_sin = solution_cfg[element].tx_sin;
      end
      if (element_take[1]) begin
        release_next.lo_code  = solution_cfg[element].lo_code;
        release_next.tx_delay = solution_cfg[element].tx_delay;
        release_next.rx_delay = solution_cfg[element].rx_delay;
      end
    end

    pac_clock_gate u_release_gate (
      .clk_in     (clk_smp),
      .enable     (element_apply[element] | element_solution_load[element][0] | element_release[element]
                   | release_common),
      .test_enable(scan_en),
      .clk_out    (release_clock[element])
    );

    // The bypass flags are loaded with the bank, so that the lane's FIFO output select in the
    // release cycle does not pass through a delay comparison.
    always_ff @(posedge release_clock[element] or negedge rst_local_n) begin
      if (!rst_local_n) begin
        release_bank               <= ELEMENT_CFG_RESET;
        release_rx_bypass[element] <= (ELEMENT_CFG_RESET.rx_delay == 4'd0);
        release_tx_bypass[element] <= (ELEMENT_CFG_RESET.tx_delay == 4'd0);
      end else begin
        release_bank               <= release_next;
        release_rx_bypass[element] <= element_take[1] ? (solution_cfg[element].rx_delay == 4'd0)
                                                      : (release_held.rx_delay == 4'd0);
        release_tx_bypass[element] <= element_take[1] ? (solution_cfg[element].tx_delay == 4'd0)
                                                      : (release_held.tx_delay == 4'd0);
      end
    end

    assign release_cfg[element] = release_bank;

    // a load without a change keeps the bank as it is, and the copies follow their originals
    assert property (@(posedge clk_smp) disable iff (!rst_local_n) release_change || release_next == release_bank);
    assert property (@(posedge clk_smp) disable iff (!rst_local_n) element_take == {2{solution_take}}
      && (solution_take || use_solution) == use_solution_update && (!solution_take && use_next) == use_next_update);
  end

  assert property (@(posedge clk_smp) disable iff (!rst_local_n)
    element_release == {ELEMENTS{release_frame}} && element_apply == {ELEMENTS{sw_apply}}
    && element_apply_block == {ELEMENTS{apply_block}}
    && element_solution_load == {2 * ELEMENTS{solution_load}});

  // Copy of the clock divider, which counts down in step with this one; clk_smp4 rises as it leaves 00.
  // It stays on the incoming reset, as the divider does, because the local one is released two cycles
  // later and would put the copy out of step.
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
  always_ff @(posedge clk_smp or negedge rst_local_n) begin
    if (!rst_local_n) begin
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

  assert property (@(posedge clk_smp) disable iff (!rst_local_n) !apply_block || release_cfg == active_cfg);
  for (genvar element = 0; element < ELEMENTS; element++) begin : g_bypass_check
    assert property (@(posedge clk_smp) disable iff (!rst_local_n)
      release_rx_bypass[element] == (release_cfg[element].rx_delay == 4'd0) &&
      release_tx_bypass[element] == (release_cfg[element].tx_delay == 4'd0));
  end
  assert property (@(posedge clk_smp) disable iff (!rst_local_n) release_open == !apply_block || !(apply_pending || solution_pending));

endmodule
