module masthead_pac #(
  parameter int LAG_LANES = 6
) (
  // sample clock and reset
  input  logic         clk_smp,
  input  logic         rst_smp_n,

  // receive from converters
  input  logic [79:0]  rx_in_i,
  input  logic [79:0]  rx_in_q,
  input  logic [7:0]   rx_in_valid,

  // transmit to converters
  output logic [79:0]  tx_out_i,
  output logic [79:0]  tx_out_q,
  output logic [7:0]   tx_out_valid,

  // LO divider phase
  output logic [23:0]  lo_phase,
  output logic         lo_clk,

  // transmit from beamformer
  input  logic [79:0]  tx_in_i,
  input  logic [79:0]  tx_in_q,
  input  logic [7:0]   tx_in_valid,

  // receive to beamformer
  output logic [79:0]  rx_out_i,
  output logic [79:0]  rx_out_q,
  output logic [7:0]   rx_out_valid,

  // beam-sum bus
  input  logic [191:0] pt_in,
  output logic [191:0] pt_out,

  // frame
  input  logic         frame_marker,
  input  logic         frame_tx,

  // AHB-Lite
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import pac_pkg::*;

  logic clk_smp_root;
  logic clk_smp2_root;
  logic clk_smp4_root;
  logic hclk_root;
  logic rst_smp_sync_n;
  logic rst_smp2_sync_n;
  logic rst_smp4_sync_n;
  logic rst_smp_hclk_n;
  logic rst_smp_fabric_n;
  logic ahb_hresetn_step;
  logic ahb_hresetn_sampled;

  logic       scan_shift;
  logic [7:0] lane_release;
  logic [7:0] lane_release_tx;
  logic [7:0] lane_release_early;
  logic [7:0] lane_release_early_tx;
  logic       release_frame;
  logic [7:0] config_release;

  logic                        cmd_start;
  logic                        cmd_apply;
  logic [ELEMENTS-1:0]         element_apply;
  settings_t                   settings;
  element_cfg_t [ELEMENTS-1:0] sw_cfg;
  element_cfg_t [ELEMENTS-1:0] active_cfg;
  element_cfg_t [ELEMENTS-1:0] release_cfg;
  logic [ELEMENTS-1:0]         release_rx_bypass;
  logic [ELEMENTS-1:0]         release_tx_bypass;
  element_cfg_t [ELEMENTS-1:0] solution_cfg;
  logic                        solution_load;
  logic [ELEMENTS-1:0][1:0]    element_solution_load;
  logic                        apply_block;
  logic [ELEMENTS-1:0]         element_apply_block;
  logic                        apply_pending;
  logic                        solution_pending;
  logic                        applied;
  logic [63:0]                 excluded_links;
  logic [7:0]                  excluded_count;
  engine_status_t              engine_status;
  engine_status_t              status;

  logic [ELEMENTS-1:0][20:0]   capture_word;
  logic                        probe_override;
  logic [ELEMENTS-1:0]         probe_valid;
  logic [9:0]                  probe_i;
  logic [9:0]                  probe_q;

  logic        cap_req;
  logic [2:0]  cap_buffer;
  logic [7:0]  cap_word;
  logic        cap_done;
  logic        cap_error;
  logic [47:0] cap_data;
  logic        res_req;
  logic [7:0]  res_address;
  logic        res_done;
  logic        res_error;
  logic [63:0] res_data;

  // clocks and resets
  pac_clocks u_clocks (
    .clk_smp        (clk_smp),
    .hclk           (hclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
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

  // scan_en acts only in test mode, so a stray scan_en never opens the clock gates in use
  assign scan_shift = scan_en & test_mode;

  // frame marker distribution
  pac_marker u_marker (
    .clk            (clk_smp_root),
    .rst_n          (rst_smp_sync_n),
    .frame_marker   (frame_marker),
    .frame_tx       (frame_tx),
    .lane_release   (lane_release),
    .lane_release_tx(lane_release_tx),
    .lane_release_early   (lane_release_early),
    .lane_release_early_tx(lane_release_early_tx),
    .release_frame  (release_frame),
    .config_release (config_release)
  );

  // beam-sum bus
  pac_beam_sum u_beam_sum (
    .clk      (clk_smp_root),
    .rst_n    (rst_smp_sync_n),
    .test_mode(test_mode),
    .pt_in (pt_in),
    .pt_out(pt_out)
  );

  // lane configuration and LO codes
  pac_lane_config u_config (
    .clk_smp         (clk_smp_root),
    .clk_smp4        (clk_smp4_root),
    .rst_smp_n       (rst_smp_sync_n),
    .rst_smp4_n      (rst_smp4_sync_n),
    .test_mode       (test_mode),
    .scan_en         (scan_shift),
    .release_frame   (release_frame),
    .element_release (config_release),
    .element_apply   (element_apply),
    .element_solution_load(element_solution_load),
    .sw_apply        (cmd_apply),
    .sw_cfg          (sw_cfg),
    .sw_start        (cmd_start),
    .solution_load   (solution_load),
    .solution_cfg    (solution_cfg),
    .apply_block     (apply_block),
    .element_apply_block(element_apply_block),
    .active_cfg      (active_cfg),
    .release_cfg     (release_cfg),
    .release_rx_bypass(release_rx_bypass),
    .release_tx_bypass(release_tx_bypass),
    .lo_phase        (lo_phase),
    .apply_pending   (apply_pending),
    .solution_pending(solution_pending),
    .applied         (applied)
  );

  // element lanes
  for (genvar element = 0; element < ELEMENTS; element++) begin : g_lane
    pac_lane u_lane (
      .clk           (clk_smp_root),
      .rst_n         (rst_smp_sync_n),
      .test_mode     (test_mode),
      .scan_en       (scan_shift),
      .rx_in_i       (rx_in_i[10*element +: 10]),
      .rx_in_q       (rx_in_q[10*element +: 10]),
      .rx_in_valid   (rx_in_valid[element]),
      .tx_in_i       (tx_in_i[10*element +: 10]),
      .tx_in_q       (tx_in_q[10*element +: 10]),
      .tx_in_valid   (tx_in_valid[element]),
      .release_frame (lane_release[element]),
      .release_tx    (lane_release_tx[element]),
      .release_early   (lane_release_early[element]),
      .release_early_tx(lane_release_early_tx[element]),
      .cfg           (release_cfg[element]),
      .cfg_rx_bypass (release_rx_bypass[element]),
      .cfg_tx_bypass (release_tx_bypass[element]),
      .probe_override(probe_override),
      .probe_valid   (probe_valid[element]),
      .probe_i       (probe_i),
      .probe_q       (probe_q),
      .rx_out_i      (rx_out_i[10*element +: 10]),
      .rx_out_q      (rx_out_q[10*element +: 10]),
      .rx_out_valid  (rx_out_valid[element]),
      .tx_out_i      (tx_out_i[10*element +: 10]),
      .tx_out_q      (tx_out_q[10*element +: 10]),
      .tx_out_valid  (tx_out_valid[element]),
      .capture_word  (capture_word[element])
    );
  end

  // calibration engine
  pac_engine #(
    .LAG_LANES(LAG_LANES)
  ) u_engine (
    .clk_smp       (clk_smp_root),
    .clk_smp2      (clk_smp2_root),
    .clk_smp4      (clk_smp4_root),
    .rst_smp_n     (rst_smp_sync_n),
    .rst_smp2_n    (rst_smp2_sync_n),
    .rst_smp4_n    (rst_smp4_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_shift),
    .cmd_start     (cmd_start),
    .settings      (settings),
    .release_frame (release_frame),
    .capture_word  (capture_word),
    .probe_override(probe_override),
    .probe_valid   (probe_valid),
    .probe_i       (probe_i),
    .probe_q       (probe_q),
    .current_cfg   (active_cfg),
    .apply_block   (apply_block),
    .element_apply_block(element_apply_block),
    .solution_load (solution_load),
    .element_solution_load(element_solution_load),
    .solution_cfg  (solution_cfg),
    .excluded_links(excluded_links),
    .excluded_count(excluded_count),
    .status        (engine_status),
    .cap_req       (cap_req),
    .cap_buffer    (cap_buffer),
    .cap_word      (cap_word),
    .cap_done      (cap_done),
    .cap_error     (cap_error),
    .cap_data      (cap_data),
    .res_req       (res_req),
    .res_address   (res_address),
    .res_done      (res_done),
    .res_error     (res_error),
    .res_data      (res_data)
  );

  // configuration state joins the engine's
  always_comb begin
    status                  = engine_status;
    status.apply_pending    = apply_pending;
    status.solution_pending = solution_pending;
    status.applied          = applied;
  end

  // The hclk side follows the sample reset. The request registers of the crossings take it at
  // once, so that no request can outlast the reset of the far side. Everything else on that
  // side takes it on hclk edges only, so that no register of the slave sees it between edges.
  pac_reset_sync u_smp_reset_hclk (
    .clk        (hclk_root),
    .rst_async_n(rst_smp_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_smp_hclk_n)
  );

  pac_reset_sync #(
    .ASSERT_ON_CLOCK(1'b1)
  ) u_smp_reset_fabric (
    .clk        (hclk_root),
    .rst_async_n(rst_smp_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_smp_fabric_n)
  );

  // the register file and the command logic see the AHB reset from an hclk edge on
  pac_reset_step u_ahb_reset_step (
    .clk          (hclk_root),
    .rst_async_n  (ahb_hresetn),
    .test_mode    (test_mode),
    .rst_step_n   (ahb_hresetn_step),
    .rst_sampled_n(ahb_hresetn_sampled)
  );

  // AHB-Lite slave; hburst, hprot and hmastlock carry nothing this slave needs
  pac_ahb_slave #(
    .LAG_LANES(LAG_LANES)
  ) u_ahb (
    .hclk           (hclk_root),
    .hresetn        (ahb_hresetn),
    .hresetn_step   (ahb_hresetn_step),
    .hresetn_sampled(ahb_hresetn_sampled),
    .clk_smp        (clk_smp_root),
    .clk_smp2       (clk_smp2_root),
    .clk_smp4       (clk_smp4_root),
    .rst_smp_n      (rst_smp_sync_n),
    .rst_smp2_n     (rst_smp2_sync_n),
    .rst_smp4_n     (rst_smp4_sync_n),
    .rst_smp_async_n(rst_smp_hclk_n),
    .rst_smp_fabric_n(rst_smp_fabric_n),
    .scan_en        (scan_shift),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hready         (ahb_hready),
    .hwdata         (ahb_hwdata),
    .hrdata         (ahb_hrdata),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .cmd_start      (cmd_start),
    .cmd_apply      (cmd_apply),
    .element_apply  (element_apply),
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

  // scan chains are stitched after placement, which rewires these outputs
  assign scan_out = '0;

endmodule
