{
  "top": "tical",
  "files": [
    "build/eco/short_reset/src/rtl/tical.sv",
    "build/eco/short_reset/src/rtl/tical_adc_port.sv",
    "build/eco/short_reset/src/rtl/tical_align.sv",
    "build/eco/short_reset/src/rtl/tical_apb.sv",
    "build/eco/short_reset/src/rtl/tical_apb_core.sv",
    "build/eco/short_reset/src/rtl/tical_apb_pclk.sv",
    "build/eco/short_reset/src/rtl/tical_booth_product.sv",
    "build/eco/short_reset/src/rtl/tical_capture.sv",
    "build/eco/short_reset/src/rtl/tical_capture_mem.sv",
    "build/eco/short_reset/src/rtl/tical_carry_save.sv",
    "build/eco/short_reset/src/rtl/tical_clock_gate.sv",
    "build/eco/short_reset/src/rtl/tical_coef.sv",
    "build/eco/short_reset/src/rtl/tical_coef_mem.sv",
    "build/eco/short_reset/src/rtl/tical_ctrl.sv",
    "build/eco/short_reset/src/rtl/tical_fifo_mem.sv",
    "build/eco/short_reset/src/rtl/tical_reset_sync.sv",
    "build/eco/short_reset/src/rtl/tical_sign_mismatch.sv",
    "build/eco/short_reset/src/rtl/tical_skew.sv",
    "build/eco/short_reset/src/rtl/tical_skew_lane.sv",
    "build/eco/short_reset/src/rtl/tical_sync.sv",
    "build/eco/short_reset/src/rtl/tical_trim.sv",
    "build/eco/short_reset/src/rtl/tical_trim_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "adc_clk_a",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "adc_clk_b",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tical_tb",
    "files": [
      "build/eco/short_reset/src/tb/tical_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/short_reset/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=capture",
      "+test=startstop",
      "+test=reset_core +then=short_reset",
      "+test=reset_apb +then=short_reset_apb",
      "+test=apb",
      "+test=phase",
      "+test=trim",
      "+test=standby",
      "+test=over_range",
      "+test=flag_states"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tical_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tical_func.sdc",
      "constraints/tical_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
