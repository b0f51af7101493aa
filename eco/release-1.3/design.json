{
  "top": "ammolite_fdr",
  "files": [
    "build/eco/src/rtl/fdr_pkg.sv",
    "build/eco/src/rtl/fdr_sync_cell.sv",
    "build/eco/src/rtl/fdr_reset_sync.sv",
    "build/eco/src/rtl/fdr_sync_bus.sv",
    "build/eco/src/rtl/fdr_clock_gate.sv",
    "build/eco/src/rtl/fdr_register_gate.sv",
    "build/eco/src/rtl/fdr_clock_mux.sv",
    "build/eco/src/rtl/fdr_test_clock_mux.sv",
    "build/eco/src/rtl/fdr_sram_fifo.sv",
    "build/eco/src/rtl/fdr_sram_delay.sv",
    "build/eco/src/rtl/fdr_sram_log.sv",
    "build/eco/src/rtl/fdr_input_fifo.sv",
    "build/eco/src/rtl/fdr_delay_line.sv",
    "build/eco/src/rtl/fdr_tap_window_band.sv",
    "build/eco/src/rtl/fdr_tap_window.sv",
    "build/eco/src/rtl/fdr_scheduler.sv",
    "build/eco/src/rtl/fdr_band_state.sv",
    "build/eco/src/rtl/fdr_farrow_lane.sv",
    "build/eco/src/rtl/fdr_farrow.sv",
    "build/eco/src/rtl/fdr_cordic.sv",
    "build/eco/src/rtl/fdr_output.sv",
    "build/eco/src/rtl/fdr_sincos_table.sv",
    "build/eco/src/rtl/fdr_pilot_correlator.sv",
    "build/eco/src/rtl/fdr_bias_loops.sv",
    "build/eco/src/rtl/fdr_dump_log.sv",
    "build/eco/src/rtl/fdr_ring_node.sv",
    "build/eco/src/rtl/fdr_config_regs.sv",
    "build/eco/src/rtl/ammolite_fdr.sv"
  ],
  "inc": [
    "build/eco/src/rtl"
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
      "build/eco/src/tb/ammolite_fdr_tb.sv"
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
