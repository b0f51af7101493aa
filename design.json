{
  "top": "ammolite_fdr",
  "files": [
    "rtl/fdr_pkg.sv",
    "rtl/fdr_sync_cell.sv",
    "rtl/fdr_reset_sync.sv",
    "rtl/fdr_sync_bus.sv",
    "rtl/fdr_clock_gate.sv",
    "rtl/fdr_register_gate.sv",
    "rtl/fdr_clock_mux.sv",
    "rtl/fdr_test_clock_mux.sv",
    "rtl/fdr_sram_fifo.sv",
    "rtl/fdr_sram_delay.sv",
    "rtl/fdr_sram_log.sv",
    "rtl/fdr_input_fifo.sv",
    "rtl/fdr_delay_line.sv",
    "rtl/fdr_tap_window_band.sv",
    "rtl/fdr_tap_window.sv",
    "rtl/fdr_scheduler.sv",
    "rtl/fdr_band_state.sv",
    "rtl/fdr_farrow_lane.sv",
    "rtl/fdr_farrow.sv",
    "rtl/fdr_cordic.sv",
    "rtl/fdr_output.sv",
    "rtl/fdr_sincos_table.sv",
    "rtl/fdr_pilot_correlator.sv",
    "rtl/fdr_bias_loops.sv",
    "rtl/fdr_dump_log.sv",
    "rtl/fdr_ring_node.sv",
    "rtl/fdr_config_regs.sv",
    "rtl/ammolite_fdr.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_sys",
      "period_ns": 0.93992,
      "target_ns": 0.93992
    },
    {
      "port": "clk_lp",
      "period_ns": 1.62919,
      "target_ns": 1.62919
    },
    {
      "port": "clk_fe",
      "period_ns": 9.77517,
      "target_ns": 9.77517
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_test",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ammolite_fdr_tb",
    "files": [
      "tb/ammolite_fdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1fs/1fs",
    "seconds": 31,
    "plusargs": [
      "+test=wide",
      "+test=lowpower",
      "+test=switch",
      "+test=settle64",
      "+test=settle128",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=reset_ring",
      "+test=fill",
      "+test=full",
      "+test=recentre"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fdr_model/band.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/wide.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wide_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Background Calibration Technology for High Speed Time-Interleaved ADC Based on FPGA",
      "Research on Digital Calibration Techniques for High-Speed Time-Interleaved ADCs"
    ]
  }
}
