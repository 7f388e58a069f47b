{
  "top": "lmu",
  "files": [
    "rtl/lmu_pkg.sv",
    "rtl/lmu_sync.sv",
    "rtl/lmu_clock_gate.sv",
    "rtl/lmu_clock_mux.sv",
    "rtl/lmu_sram_256x32.sv",
    "rtl/lmu_sram_256x64.sv",
    "rtl/lmu_host.sv",
    "rtl/lmu_timebase.sv",
    "rtl/lmu_passthrough.sv",
    "rtl/lmu_job_control.sv",
    "rtl/lmu_capture.sv",
    "rtl/lmu_replica.sv",
    "rtl/lmu_lane.sv",
    "rtl/lmu_correlator.sv",
    "rtl/lmu_bins.sv",
    "rtl/lmu_leading_edge.sv",
    "rtl/lmu_formatter.sv",
    "rtl/lmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "sync": true
    }
  ],
  "bench": {
    "top": "lmu_tb",
    "files": [
      "tb/lmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=timeslots",
      "+test=timebase",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_sweep",
      "+test=backpressure",
      "+test=products",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lmu_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "correlation_cycles_at_24_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
