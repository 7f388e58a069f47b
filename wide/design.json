{
  "top": "lmu",
  "files": [
    "build/lmu_1500_wide/src/rtl/lmu_pkg.sv",
    "build/lmu_1500_wide/src/rtl/lmu_sync.sv",
    "build/lmu_1500_wide/src/rtl/lmu_clock_gate.sv",
    "build/lmu_1500_wide/src/rtl/lmu_clock_mux.sv",
    "build/lmu_1500_wide/src/rtl/lmu_sram_256x32.sv",
    "build/lmu_1500_wide/src/rtl/lmu_sram_256x64.sv",
    "build/lmu_1500_wide/src/rtl/lmu_host.sv",
    "build/lmu_1500_wide/src/rtl/lmu_timebase.sv",
    "build/lmu_1500_wide/src/rtl/lmu_passthrough.sv",
    "build/lmu_1500_wide/src/rtl/lmu_job_control.sv",
    "build/lmu_1500_wide/src/rtl/lmu_capture.sv",
    "build/lmu_1500_wide/src/rtl/lmu_replica.sv",
    "build/lmu_1500_wide/src/rtl/lmu_lane.sv",
    "build/lmu_1500_wide/src/rtl/lmu_correlator.sv",
    "build/lmu_1500_wide/src/rtl/lmu_bins.sv",
    "build/lmu_1500_wide/src/rtl/lmu_leading_edge.sv",
    "build/lmu_1500_wide/src/rtl/lmu_formatter.sv",
    "build/lmu_1500_wide/src/rtl/lmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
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
      "build/lmu_1500_wide/src/tb/lmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lmu_1500_wide/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/lmu_1500_wide/src/tests/cases",
      "+test=edges +verilator+rand+reset+2 +verilator+seed+1 +cases=build/lmu_1500_wide/src/tests/cases",
      "+test=timeslots +cases=build/lmu_1500_wide/src/tests/cases",
      "+test=timebase +cases=build/lmu_1500_wide/src/tests/cases",
      "+test=registers +cases=build/lmu_1500_wide/src/tests/cases",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+9 +cases=build/lmu_1500_wide/src/tests/cases",
      "+test=reset_host +verilator+rand+reset+2 +verilator+seed+12 +cases=build/lmu_1500_wide/src/tests/cases",
      "+test=reset_sweep +cases=build/lmu_1500_wide/src/tests/cases",
      "+test=backpressure +cases=build/lmu_1500_wide/src/tests/cases",
      "+test=products +cases=build/lmu_1500_wide/src/tests/cases",
      "+test=test_mode +cases=build/lmu_1500_wide/src/tests/cases",
      "+test=report_waiting +verilator+rand+reset+2 +verilator+seed+3 +cases=build/lmu_1500_wide/src/tests/cases"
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
      "constraints/lmu_1500/func.sdc",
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
