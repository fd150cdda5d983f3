module pac_engine
  import pac_pkg::*;
#(
  parameter int LAG_LANES = 6
) (
  input  logic                        clk_smp,
  input  logic                        clk_smp2,
  input  logic                        clk_smp4,
  input  logic                        rst_smp_n,
  input  logic                        rst_smp2_n,
  input  logic                        rst_smp4_n,
  input  logic                        scan_en,
  input  logic                        test_mode,

  // commands and settings from the AHB slave (clk_smp)
  input  logic                        cmd_start,
  input  settings_t                   settings,

  // frame release (clk_smp)
  input  logic                        release_frame,

  // receive input registers of the lanes (clk_smp)
  input  logic [ELEMENTS-1:0][20:0]   capture_word,

  // probe towards the lanes' tx_out registers (clk_smp)
  output logic                        probe_override,
  output logic [ELEMENTS-1:0]         probe_valid,
  output logic [9:0]                  probe_i,
  output logic [9:0]                  probe_q,

  // configuration in force and the solution (clk_smp4)
  input  element_cfg_t [ELEMENTS-1:0] current_cfg,
  output logic                        apply_block,
  output logic [ELEMENTS-1:0]         element_apply_block,
  output logic                        solution_load,
  output logic [ELEMENTS-1:0][1:0]    element_solution_load,
  output element_cfg_t [ELEMENTS-1:0] solution_cfg,
  output logic [63:0]                 excluded_links,
  output logic [7:0]                  excluded_count,

  // engine state (clk_smp)
  output engine_status_t              status,

  // capture buffer read for the AHB slave (clk_smp2)
  input  logic                        cap_req,
  input  logic [2:0]                  cap_buffer,
  input  logic [7:0]                  cap_word,
  output logic                        cap_done,
  output logic                        cap_error,
  output logic [47:0]                 cap_data,

  // result memory read for the AHB slave (clk_smp4)
  input  logic                        res_req,
  input  logic [7:0]                  res_address,
  output logic                        res_done,
  output logic                        res_error,
  output logic [63:0]                 res_data
);

  localparam int SUM_WIDTH = 20;

  logic [14:0]                        run_seed;
  logic [5:0]                         run_capture_offset;
  logic [7:0]                         run_lag_base;
  settings_t                          solve_settings;
  logic                               sequencer_smp_n;
  logic                               sequencer_smp4_n;
  logic                               probe_smp_n;
  logic [ELEMENTS-1:0]                capture_smp_n;
  logic [ELEMENTS-1:0]                capture_smp2_n;
  logic                               correlator_smp_n;
  logic                               correlator_smp2_n;
  logic                               peak_search_smp4_n;
  logic                               result_mem_smp4_n;
  logic                               solver_smp4_n;
  logic [4:0]                         round_index;
  logic [15:0]                        round_tone_step;
  logic                               probe_load;
  logic                               probe_on;
  logic [8:0]                         capture_index;
  logic [ELEMENTS-1:0]                capture_later;
  logic [ELEMENTS-1:0]                capture_even;
  logic [ELEMENTS-1:0]                capture_odd;
  logic                               correlate_start;
  logic                               running;
  logic                               busy;
  logic                               solve_start;
  logic                               solve_done;
  logic [ELEMENTS-1:0]                read_enable;
  logic [7:0]                         read_address;
  logic [ELEMENTS-1:0][47:0]          read_data;
  logic [LAG_LANES-1:0][SUM_WIDTH-1:0] bank_real;
  logic [LAG_LANES-1:0][SUM_WIDTH-1:0] bank_imag;
  logic                               bank_toggle;
  logic [2:0]                         bank_receiver;
  logic                               align_error_found;
  logic                               clip_found;
  logic                               write_request;
  logic [7:0]                         write_address;
  logic [63:0]                        write_data;
  logic                               result_written;
  logic                               result_last;
  logic                               edge_peak_found;
  logic                               mem_read;
  logic [7:0]                         mem_address;
  logic [63:0]                        mem_data;

  // Every unit gets its own copy of each domain's reset, so no reset net spans the engine.
  // The copies release on the same edge, which keeps the units' divider phases in lockstep.
  pac_reset_sync u_sequencer_smp_reset (
    .clk        (clk_smp),
    .rst_async_n(rst_smp_n),
    .test_mode  (test_mode),
    .rst_sync_n (sequencer_smp_n)
  );

  pac_reset_sync u_sequencer_smp4_reset (
    .clk        (clk_smp4),
    .rst_async_n(rst_smp4_n),
    .test_mode  (test_mode),
    .rst_sync_n (sequencer_smp4_n)
  );

  pac_reset_sync u_probe_smp_reset (
    .clk        (clk_smp),
    .rst_async_n(rst_smp_n),
    .test_mode  (test_mode),
    .rst_sync_n (probe_smp_n)
  );

  for (genvar receiver = 0; receiver < ELEMENTS; receiver++) begin : g_capture_reset
    pac_reset_sync u_smp_reset (
      .clk        (clk_smp),
      .rst_async_n(rst_smp_n),
      .test_mode  (test_mode),
      .rst_sync_n (capture_smp_n[receiver])
    );

    pac_reset_sync u_smp2_reset (
      .clk        (clk_smp2),
      .rst_async_n(rst_smp2_n),
      .test_mode  (test_mode),
      .rst_sync_n (capture_smp2_n[receiver])
    );
  end

  pac_reset_sync u_correlator_smp_reset (
    .clk        (clk_smp),
    .rst_async_n(rst_smp_n),
    .test_mode  (test_mode),
    .rst_sync_n (correlator_smp_n)
  );

  pac_reset_sync u_correlator_smp2_reset (
    .clk        (clk_smp2),
    .rst_async_n(rst_smp2_n),
    .test_mode  (test_mode),
    .rst_sync_n (correlator_smp2_n)
  );

  pac_reset_sync u_peak_search_smp4_reset (
    .clk        (clk_smp4),
    .rst_async_n(rst_smp4_n),
    .test_mode  (test_mode),
    .rst_sync_n (peak_search_smp4_n)
  );

  pac_reset_sync u_result_mem_smp4_reset (
    .clk        (clk_smp4),
    .rst_async_n(rst_smp4_n),
    .test_mode  (test_mode),
    .rst_sync_n (result_mem_smp4_n)
  );

  pac_reset_sync u_solver_smp4_reset (
    .clk        (clk_smp4),
    .rst_async_n(rst_smp4_n),
    .test_mode  (test_mode),
    .rst_sync_n (solver_smp4_n)
  );

  // run control
  pac_sequencer u_sequencer (
    .clk_smp            (clk_smp),
    .clk_smp4           (clk_smp4),
    .rst_smp_n          (sequencer_smp_n),
    .rst_smp4_n         (sequencer_smp4_n),
    .scan_en            (scan_en),
    .cmd_start          (cmd_start),
    .settings           (settings),
    .release_frame      (release_frame),
    .align_error_found  (align_error_found),
    .clip_found         (clip_found),
    .edge_peak_found    (edge_peak_found),
    .result_written     (result_written),
    .result_last        (result_last),
    .solve_done         (solve_done),
    .run_seed           (run_seed),
    .run_capture_offset (run_capture_offset),
    .run_lag_base       (run_lag_base),
    .solve_settings     (solve_settings),
    .round_index        (round_index),
    .round_tone_step    (round_tone_step),
    .probe_load         (probe_load),
    .probe_on           (probe_on),
    .capture_index      (capture_index),
    .capture_even       (capture_even),
    .capture_odd        (capture_odd),
    .capture_later      (capture_later),
    .correlate_start    (correlate_start),
    .running            (running),
    .busy               (busy),
    .element_busy       (element_apply_block),
    .solve_start        (solve_start),
    .status             (status)
  );

  assign probe_override = running;
  assign apply_block    = busy;

  // probe
  pac_probe u_probe (
    .clk        (clk_smp),
    .rst_n      (probe_smp_n),
    .probe_load (probe_load),
    .probe_on   (probe_on),
    .seed       (run_seed),
    .tone_step  (round_tone_step),
    .transmitter(round_index[2:0]),
    .probe_valid(probe_valid),
    .probe_i    (probe_i),
    .probe_q    (probe_q)
  );

  // capture buffers
  for (genvar receiver = 0; receiver < ELEMENTS; receiver++) begin : g_capture
    pac_capture u_capture (
      .clk_smp       (clk_smp),
      .clk_smp2      (clk_smp2),
      .rst_smp_n     (capture_smp_n[receiver]),
      .rst_smp2_n    (capture_smp2_n[receiver]),
      .scan_en       (scan_en),
      .capture_word  (capture_word[receiver]),
      .capture_even   (capture_even[receiver]),
      .capture_odd    (capture_odd[receiver]),
      .capture_address(capture_index[8:1]),
      .capture_later (capture_later[receiver]),
      .read_enable   (read_enable[receiver]),
      .read_address  (read_address),
      .read_data     (read_data[receiver])
    );
  end

  // correlator and lag lanes
  pac_correlator #(
    .LAG_LANES(LAG_LANES),
    .SUM_WIDTH(SUM_WIDTH)
  ) u_correlator (
    .clk_smp          (clk_smp),
    .clk_smp2         (clk_smp2),
    .rst_smp_n        (correlator_smp_n),
    .rst_smp2_n       (correlator_smp2_n),
    .scan_en          (scan_en),
    .capture_offset   (run_capture_offset),
    .lag_base         (run_lag_base),
    .seed             (run_seed),
    .tone_step        (round_tone_step),
    .prepare          (probe_load),
    .correlate_start  (correlate_start),
    .busy             (busy),
    .cap_req          (cap_req),
    .cap_buffer       (cap_buffer),
    .cap_word         (cap_word),
    .cap_done         (cap_done),
    .cap_error        (cap_error),
    .cap_data         (cap_data),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .bank_real        (bank_real),
    .bank_imag        (bank_imag),
    .bank_toggle      (bank_toggle),
    .bank_receiver    (bank_receiver),
    .align_error_found(align_error_found),
    .clip_found       (clip_found)
  );

  // peak search
  pac_peak_search #(
    .LAG_LANES(LAG_LANES),
    .SUM_WIDTH(SUM_WIDTH)
  ) u_peak_search (
    .clk            (clk_smp4),
    .rst_n          (peak_search_smp4_n),
    .scan_en        (scan_en),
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

  // result memory
  pac_result_mem u_result_mem (
    .clk          (clk_smp4),
    .rst_n        (result_mem_smp4_n),
    .scan_en      (scan_en),
    .busy         (busy),
    .write_request(write_request),
    .write_address(write_address),
    .write_data   (write_data),
    .mem_read     (mem_read),
    .mem_address  (mem_address),
    .mem_data     (mem_data),
    .res_req      (res_req),
    .res_address  (res_address),
    .res_done     (res_done),
    .res_error    (res_error),
    .res_data     (res_data)
  );

  // solver
  pac_solver u_solver (
    .clk           (clk_smp4),
    .rst_n         (solver_smp4_n),
    .scan_en       (scan_en),
    .solve_start   (solve_start),
    .settings      (solve_settings),
    .current_cfg   (current_cfg),
    .mem_read      (mem_read),
    .mem_address   (mem_address),
    .mem_data      (mem_data),
    .solve_done    (solve_done),
    .lane_solve_done(element_solution_load),
    .solution_cfg  (solution_cfg),
    .excluded_links(excluded_links),
    .excluded_count(excluded_count)
  );

  assign solution_load = solve_done;

endmodule
