{
  "top": "bpp",
  "files": [
    "rtl/bpp_pkg.sv",
    "rtl/bpp.sv",
    "rtl/bpp_ahb.sv",
    "rtl/bpp_bridge.sv",
    "rtl/bpp_capture.sv",
    "rtl/bpp_clock_gate.sv",
    "rtl/bpp_clocks.sv",
    "rtl/bpp_control.sv",
    "rtl/bpp_control_registers.sv",
    "rtl/bpp_correlator.sv",
    "rtl/bpp_correlator_bin.sv",
    "rtl/bpp_estimate_store.sv",
    "rtl/bpp_fft.sv",
    "rtl/bpp_fft_delay.sv",
    "rtl/bpp_fft_rotator.sv",
    "rtl/bpp_fft_rotator_eighth.sv",
    "rtl/bpp_fft_stage.sv",
    "rtl/bpp_fft_twiddle.sv",
    "rtl/bpp_inverter.sv",
    "rtl/bpp_inverter_divider.sv",
    "rtl/bpp_inverter_lane.sv",
    "rtl/bpp_peak.sv",
    "rtl/bpp_resets.sv",
    "rtl/bpp_sample_store.sv",
    "rtl/bpp_spectra_store.sv",
    "rtl/bpp_sram_sp_256x64.sv",
    "rtl/bpp_sram_tp_128x64.sv",
    "rtl/bpp_sync.sv",
    "rtl/bpp_tap_buffer.sv",
    "rtl/bpp_tap_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.74074,
      "target_ns": 0.74074
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpp_tb",
    "files": [
      "tb/bpp_tb_ahb_monitor.sv",
      "tb/bpp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=ideal",
      "+test=workload",
      "+test=throughput",
      "+test=taps",
      "+test=taps +seed=2",
      "+test=singular",
      "+test=singular +case=saturation",
      "+test=ahb",
      "+test=drops",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=reset_min"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bpp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bpp_flow.sdc"
    ]
  },
  "goal": {
    "figure": "preamble_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
