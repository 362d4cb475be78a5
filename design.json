{
  "top": "tical",
  "files": [
    "rtl/tical.sv",
    "rtl/tical_adc_port.sv",
    "rtl/tical_align.sv",
    "rtl/tical_apb.sv",
    "rtl/tical_apb_core.sv",
    "rtl/tical_apb_pclk.sv",
    "rtl/tical_booth_product.sv",
    "rtl/tical_capture.sv",
    "rtl/tical_capture_mem.sv",
    "rtl/tical_carry_save.sv",
    "rtl/tical_clock_gate.sv",
    "rtl/tical_coef.sv",
    "rtl/tical_coef_mem.sv",
    "rtl/tical_ctrl.sv",
    "rtl/tical_fifo_mem.sv",
    "rtl/tical_reset_sync.sv",
    "rtl/tical_skew.sv",
    "rtl/tical_skew_lane.sv",
    "rtl/tical_sync.sv",
    "rtl/tical_trim.sv",
    "rtl/tical_trim_lane.sv"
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
      "tb/tical_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=capture",
      "+test=startstop",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=phase",
      "+test=trim",
      "+test=standby"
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
