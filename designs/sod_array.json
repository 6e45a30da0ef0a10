{
  "top": "sod_array",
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
    "rtl/sod_tile.sv",
    "rtl/sod_sync.sv",
    "rtl/sod_reset_sync.sv",
    "rtl/sod_west_port.sv",
    "rtl/sod_east_port.sv",
    "rtl/sod_command_crossing.sv",
    "rtl/sod_reg_port.sv",
    "rtl/sod_level_table.sv",
    "rtl/sod_histogram.sv",
    "rtl/sod_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sod_array_tb",
    "files": [
      "tb/sod_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=saturate",
      "+test=ties",
      "+test=levels",
      "+test=levelchange +period_ns=0.96",
      "+test=segments",
      "+test=registers",
      "+test=histogram",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=reset_min"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sod_model.py",
  "macros": [
    "sod_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sod_array.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gbd",
    "claimed": 33.6
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
