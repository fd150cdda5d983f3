module pac_lane_config_tb;
  import pac_pkg::*;

  localparam int CYCLES   = 60000;
  localparam int RESET_AT = 18000;

  logic       clk_smp;
  logic       clk_smp4;
  logic       rst_n;
  logic [1:0] divider;

  logic                        frame_marker;
  logic                        release_frame;
  logic [7:0]                  config_release;
  logic [7:0]                  lane_release_early;
  logic [7:0]                  lane_release_early_tx;
  logic [7:0]                  lane_release;
  logic [7:0]                  lane_release_tx;
  logic                        sw_apply;
  logic                        sw_start;
  logic                        solution_load;
  logic                        apply_block;
  element_cfg_t [ELEMENTS-1:0] sw_cfg;
  element_cfg_t [ELEMENTS-1:0] solution_cfg;
  element_cfg_t [ELEMENTS-1:0] active_cfg;
  element_cfg_t [ELEMENTS-1:0] release_cfg;
  logic [ELEMENTS-1:0]         release_rx_bypass;
  logic [ELEMENTS-1:0]         release_tx_bypass;
  logic [ELEMENTS-1:0]         model_rx_bypass;
  logic [ELEMENTS-1:0]         model_tx_bypass;
  logic [23:0]                 lo_phase;
  logic                        apply_pending;
  logic                        solution_pending;
  logic                        applied;

  // releases come from markers, three cycles after the marker's port cycle
  pac_marker u_marker (
    .clk                  (clk_smp),
    .rst_n                (rst_n),
    .frame_marker         (frame_marker),
    .frame_tx             (1'b0),
    .lane_release_early   (lane_release_early),
    .lane_release_early_tx(lane_release_early_tx),
    .lane_release         (lane_release),
    .lane_release_tx      (lane_release_tx),
    .release_frame        (release_frame),
    .config_release       (config_release)
  );

  pac_lane_config u_config (
    .clk_smp         (clk_smp),
    .clk_smp4        (clk_smp4),
    .rst_smp_n       (rst_n),
    .rst_smp4_n      (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .release_frame   (release_frame),
    .element_release (config_release),
    .element_apply   ({ELEMENTS{sw_apply}}),
    .element_solution_load({2 * ELEMENTS{solution_load}}),
    .sw_apply        (sw_apply),
    .sw_cfg          (sw_cfg),
    .sw_start        (sw_start),
    .solution_load   (solution_load),
    .solution_cfg    (solution_cfg),
    .apply_block     (apply_block),
    .element_apply_block({ELEMENTS{apply_block}}),
    .active_cfg      (active_cfg),
    .release_cfg     (release_cfg),
    .release_rx_bypass(release_rx_bypass),
    .release_tx_bypass(release_tx_bypass),
    .lo_phase        (lo_phase),
    .apply_pending   (apply_pending),
    .solution_pending(solution_pending),
    .applied         (applied)
  );

  // clk_smp4 rises on the clk_smp edge where the down counter leaves 00, in the same time step
  initial begin
    clk_smp  = 1'b0;
    clk_smp4 = 1'b0;
    divider  = 2'b00;
    forever begin
      #5;
      clk_smp = 1'b1;
      if (!rst_n) begin
        divider  = 2'b00;
        clk_smp4 = 1'b0;
      end else begin
        if (divider == 2'b00) begin
          clk_smp4 = 1'b1;
        end else if (divider == 2'b10) begin
          clk_smp4 = 1'b0;
        end
        divider = divider - 2'b01;
      end
      #5;
      clk_smp = 1'b0;
    end
  end

  // reference state
  element_cfg_t [ELEMENTS-1:0] model_next;
  element_cfg_t [ELEMENTS-1:0] model_solution;
  element_cfg_t [ELEMENTS-1:0] model_active;
  element_cfg_t [ELEMENTS-1:0] model_release;
  logic [23:0]                 model_lo;
  bit                          model_apply_pending;
  bit                          model_solution_pending;
  bit                          model_applied;
  bit                          load_seen;

  logic marker_history [CYCLES];

  int  cycle;
  int  errors;
  int  pulse_left;
  int  lo_wait_cycle;
  int  lo_wait_phase;
  int  phase_checked [4];
  int  apply_with_release;
  int  release_in_window;
  int  solutions_applied;
  int  blocked_releases;
  bit  use_solution;
  bit  use_next;
  bit  in_reset;
  int  settle_until;
  bit  armed;
  bit  block_next;
  int  run_left;

  function automatic element_cfg_t random_cfg();
    return element_cfg_t'(43'({$urandom, $urandom}));
  endfunction

  function automatic logic [23:0] codes(element_cfg_t [ELEMENTS-1:0] configuration);
    logic [23:0] result;
    for (int element = 0; element < ELEMENTS; element++) begin
      result[3*element +: 3] = configuration[element].lo_code;
    end
    return result;
  endfunction

  task automatic model_reset();
    for (int element = 0; element < ELEMENTS; element++) begin
      model_next[element]     = ELEMENT_CFG_RESET;
      model_solution[element] = ELEMENT_CFG_RESET;
      model_active[element]   = ELEMENT_CFG_RESET;
    end
    model_lo               = '0;
    model_apply_pending    = 1'b0;
    model_solution_pending = 1'b0;
    model_applied          = 1'b0;
    load_seen              = 1'b0;
    lo_wait_cycle          = -1;
  endtask

  task automatic check(input string name, input logic [511:0] got, input logic [511:0] expected);
    if (got !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("cycle %0d: %s is %h, expected %h", cycle, name, got, expected);
      end
    end
  endtask

  initial begin
    rst_n         = 1'b1;
    frame_marker  = 1'b0;
    sw_apply      = 1'b0;
    sw_start      = 1'b0;
    solution_load = 1'b0;
    apply_block   = 1'b0;
    sw_cfg        = '0;
    solution_cfg  = '0;
    errors        = 0;
    pulse_left    = 0;
    in_reset      = 1'b0;
    settle_until  = 2;
    armed         = 1'b0;
    block_next    = 1'b0;
    run_left      = 0;
    model_reset();
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk_smp);
    rst_n = 1'b1;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      // inputs of this cycle
      apply_block  = block_next;
      frame_marker = ($urandom_range(0, 9) == 0);
      sw_apply      = ($urandom_range(0, 14) == 0);
      sw_start      = ($urandom_range(0, 39) == 0) && !armed && !apply_block;
      for (int element = 0; element < ELEMENTS; element++) begin
        sw_cfg[element] = random_cfg();
      end

      // The block follows the engine: it rises after the release that starts a run and falls at the
      // end of the first cycle of the solver's load. APPLY is refused while a run is armed, and the
      // solver loads only when its solve ends or, here, while no run is armed or in progress.
      if (armed) begin
        sw_apply = 1'b0;
      end

      // the solver's pulse lasts one clk_smp4 cycle, from the first edge after the request
      if (pulse_left > 0) begin
        pulse_left--;
        solution_load = (pulse_left > 0);
      end
      if (apply_block && run_left > 0) begin
        run_left--;
      end
      if (pulse_left == 0 && divider == 2'b11 && !armed &&
          ((apply_block && run_left == 0) || (!apply_block && $urandom_range(0, 9) == 0))) begin
        solution_load = 1'b1;
        pulse_left    = 4;
        for (int element = 0; element < ELEMENTS; element++) begin
          solution_cfg[element] = random_cfg();
        end
      end

      if (in_reset || cycle < settle_until || (cycle >= RESET_AT - 3 && cycle <= RESET_AT)) begin
        frame_marker  = 1'b0;
        sw_apply      = 1'b0;
        sw_start      = 1'b0;
        solution_load = 1'b0;
        pulse_left    = 0;
      end

      marker_history[cycle] = frame_marker;

      #1;

      if (release_frame !== ((cycle >= 3) ? marker_history[cycle-3] : 1'b0)) begin
        errors++;
        $display("cycle %0d: release_frame %b does not follow the marker", cycle, release_frame);
      end

      // what the release of this cycle would put in force
      use_solution = !apply_block && model_solution_pending;
      use_next     = !apply_block && model_apply_pending && !model_solution_pending;
      model_release = use_solution ? model_solution : (use_next ? model_next : model_active);

      check("release_cfg", 512'(release_cfg), 512'(model_release));
      for (int element = 0; element < ELEMENTS; element++) begin
        model_rx_bypass[element] = (model_release[element].rx_delay == 4'd0);
        model_tx_bypass[element] = (model_release[element].tx_delay == 4'd0);
      end
      check("release_rx_bypass", 512'(release_rx_bypass), 512'(model_rx_bypass));
      check("release_tx_bypass", 512'(release_tx_bypass), 512'(model_tx_bypass));
      check("active_cfg", 512'(active_cfg), 512'(model_active));
      check("lo_phase", 512'(lo_phase), 512'(model_lo));
      check("apply_pending", 512'(apply_pending), 512'(model_apply_pending));
      check("solution_pending", 512'(solution_pending), 512'(model_solution_pending));
      check("applied", 512'(applied), 512'(model_applied));

      if (lo_wait_cycle == cycle) begin
        phase_checked[lo_wait_phase]++;
        lo_wait_cycle = -1;
      end

      // coverage of the awkward cases
      if (release_frame && sw_apply && use_next) begin
        apply_with_release++;
      end
      if (release_frame && solution_load && load_seen) begin
        release_in_window++;
      end
      if (release_frame && use_solution) begin
        solutions_applied++;
      end
      if (release_frame && apply_block && (model_apply_pending || model_solution_pending)) begin
        blocked_releases++;
      end

      // reference update for the edge that closes this cycle; lo_phase samples before it
      if (rst_n && divider == 2'b00) begin
        model_lo = codes(model_active);
      end
      if (release_frame) begin
        if (codes(model_release) != codes(model_active) && lo_wait_cycle < 0) begin
          // the new codes show from the first clk_smp4 edge after this one
          lo_wait_phase = divider;
          lo_wait_cycle = cycle + ((divider == 2'b00) ? 4 : int'(divider)) + 1;
        end
        model_active = model_release;
        if (!apply_block) begin
          model_apply_pending    = 1'b0;
          model_solution_pending = 1'b0;
        end
        if (use_solution) begin
          model_applied = 1'b1;
        end
      end
      if (sw_start && !(release_frame && use_solution)) begin
        model_applied = 1'b0;
      end
      if (sw_apply) begin
        model_next          = sw_cfg;
        model_apply_pending = 1'b1;
      end
      if (solution_load && !load_seen) begin
        model_solution         = solution_cfg;
        model_solution_pending = 1'b1;
      end
      load_seen = solution_load;

      // engine state for the next cycle
      if (apply_block && solution_load && pulse_left == 4) begin
        block_next = 1'b0;
      end
      if (armed && release_frame) begin
        block_next = 1'b1;
        run_left   = $urandom_range(20, 400);
      end
      if (sw_start) begin
        armed = 1'b1;
      end else if (release_frame) begin
        armed = 1'b0;
      end

      // reset in the middle of traffic
      if (cycle == RESET_AT) begin
        @(negedge clk_smp);
        rst_n    = 1'b0;
        in_reset = 1'b1;
        #1;
        model_reset();
        armed       = 1'b0;
        apply_block = 1'b0;
        block_next  = 1'b0;
        run_left    = 0;
        check("active_cfg in reset", 512'(active_cfg), 512'(model_active));
        check("lo_phase in reset", 512'(lo_phase), 512'(model_lo));
        check("flags in reset", 512'({apply_pending, solution_pending, applied}), 512'(0));
        continue;
      end
      if (cycle == RESET_AT + 4) begin
        @(negedge clk_smp);
        rst_n    = 1'b1;
        in_reset = 1'b0;
        // the unit's own reset synchronizer holds it for two more cycles
        settle_until = cycle + 3;
        continue;
      end

      @(negedge clk_smp);
    end

    $display("LO updates checked per divider phase at the release edge: %0d %0d %0d %0d",
             phase_checked[0], phase_checked[1], phase_checked[2], phase_checked[3]);
    $display("APPLY with release %0d, release inside the load window %0d, solutions applied %0d, blocked releases %0d",
             apply_with_release, release_in_window, solutions_applied, blocked_releases);

    for (int phase = 0; phase < 4; phase++) begin
      if (phase_checked[phase] < 20) begin
        errors++;
        $display("too few LO checks at divider phase %0d", phase);
      end
    end
    if (apply_with_release < 10 || release_in_window < 10 || solutions_applied < 20 || blocked_releases < 20) begin
      errors++;
      $display("coverage too low");
    end

    if (errors == 0) begin
      $display("UNIT PASS pac_lane_config");
    end else begin
      $display("UNIT FAIL pac_lane_config: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
