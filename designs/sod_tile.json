{
  "top": "sod_tile",
  "files": [
    "rtl/sod_pkg.sv",
    "rtl/sod_clock_gate.sv",
    "rtl/sod_lockup.sv",
    "rtl/sod_branch_metric.sv",
    "rtl/sod_acs.sv",
    "rtl/sod_recursion.sv",
    "rtl/sod_metric_store.sv",
    "rtl/sod_llr_unit.sv",
    "rtl/sod_engine.sv",
    "rtl/sod_capture.sv",
    "rtl/sod_engine_control.sv",
    "rtl/sod_reorder.sv",
    "rtl/sod_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "sod_array_tb",
    "files": [
      "rtl/sod_sync.sv",
      "rtl/sod_reset_sync.sv",
      "rtl/sod_west_port.sv",
      "rtl/sod_east_port.sv",
      "rtl/sod_command_crossing.sv",
      "rtl/sod_reg_port.sv",
      "rtl/sod_level_table.sv",
      "rtl/sod_histogram.sv",
      "rtl/sod_array.sv",
      "tb/sod_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile[0]",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=ties",
      "+test=levels",
      "+test=levelchange +period_ns=0.96",
      "+test=reset_min"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sod_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sod_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 66
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
