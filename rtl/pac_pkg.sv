package pac_pkg;

  localparam int ELEMENTS = 8;

  // one element's lane and LO configuration
  typedef struct packed {
    logic [2:0] lo_code;
    logic [7:0] tx_sin;
    logic [7:0] tx_cos;
    logic [7:0] rx_sin;
    logic [7:0] rx_cos;
    logic [3:0] tx_delay;
    logic [3:0] rx_delay;
  } element_cfg_t;

  localparam element_cfg_t ELEMENT_CFG_RESET = '{
    lo_code:  3'd0,
    tx_sin:   8'sd0,
    tx_cos:   8'sd127,
    rx_sin:   8'sd0,
    rx_cos:   8'sd127,
    tx_delay: 4'd0,
    rx_delay: 4'd0
  };

  // calibration settings, held by the AHB slave and frozen while a run is armed or in progress
  typedef struct packed {
    logic [11:0]      slope;
    logic [2:0]       iterations;
    logic [11:0]      threshold;
    logic [7:0]       lag_base;
    logic [5:0]       capture_offset;
    logic [3:0][15:0] tone_step;
    logic [14:0]      seed;
  } settings_t;

  // engine state, reported in STATUS
  typedef struct packed {
    logic       clip;
    logic       align_error;
    logic       edge_peak;
    logic       apply_pending;
    logic       applied;
    logic       solution_pending;
    logic       solving;
    logic       meas_done;
    logic       running;
    logic       armed;
  } engine_status_t;

endpackage
