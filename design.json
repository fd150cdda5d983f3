{
  "top": "masthead_pac",
  "files": [
    "rtl/pac_pkg.sv",
    "rtl/pac_clock_mux.sv",
    "rtl/pac_clock_buf.sv",
    "rtl/pac_clock_inv.sv",
    "rtl/pac_clock_gate.sv",
    "rtl/pac_sync.sv",
    "rtl/pac_reset_sync.sv",
    "rtl/pac_reset_step.sv",
    "rtl/pac_register_copies.sv",
    "rtl/pac_clocks.sv",
    "rtl/pac_sram_256x48.sv",
    "rtl/pac_sram_256x64.sv",
    "rtl/pac_marker.sv",
    "rtl/pac_beam_sum.sv",
    "rtl/pac_align_fifo.sv",
    "rtl/pac_rotator.sv",
    "rtl/pac_lane.sv",
    "rtl/pac_lane_config.sv",
    "rtl/pac_tone_table.sv",
    "rtl/pac_probe.sv",
    "rtl/pac_capture.sv",
    "rtl/pac_lag_lane.sv",
    "rtl/pac_correlator.sv",
    "rtl/pac_peak_search.sv",
    "rtl/pac_result_mem.sv",
    "rtl/pac_cordic.sv",
    "rtl/pac_solver_ring.sv",
    "rtl/pac_solver.sv",
    "rtl/pac_sequencer.sv",
    "rtl/pac_engine.sv",
    "rtl/pac_status_crossing.sv",
    "rtl/pac_handshake_command.sv",
    "rtl/pac_handshake_read.sv",
    "rtl/pac_register_file.sv",
    "rtl/pac_ahb_slave.sv",
    "rtl/masthead_pac.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 5.42535,
      "target_ns": 5.42535
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "masthead_pac_tb",
    "files": [
      "tb/masthead_pac_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=ahb",
      "+test=resets",
      "+test=rerun",
      "+test=handshakes",
      "+test=silent",
      "+test=fade",
      "+test=start_marker",
      "+test=round_length",
      "+test=apply_dropped"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pac_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/masthead_pac.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_round_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}