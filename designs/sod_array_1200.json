{
  "top": "sod_array",
  "files": [
    "build/eco/src/rtl/sod_pkg.sv",
    "build/eco/src/rtl/sod_clock_gate.sv",
    "build/eco/src/rtl/sod_lockup.sv",
    "build/eco/src/rtl/sod_branch_metric.sv",
    "build/eco/src/rtl/sod_acs.sv",
    "build/eco/src/rtl/sod_recursion.sv",
    "build/eco/src/rtl/sod_metric_store.sv",
    "build/eco/src/rtl/sod_llr_unit.sv",
    "build/eco/src/rtl/sod_engine.sv",
    "build/eco/src/rtl/sod_capture.sv",
    "build/eco/src/rtl/sod_engine_control.sv",
    "build/eco/src/rtl/sod_reorder.sv",
    "build/eco/src/rtl/sod_tile.sv",
    "build/eco/src/rtl/sod_sync.sv",
    "build/eco/src/rtl/sod_reset_sync.sv",
    "build/eco/src/rtl/sod_west_port.sv",
    "build/eco/src/rtl/sod_east_port.sv",
    "build/eco/src/rtl/sod_command_crossing.sv",
    "build/eco/src/rtl/sod_reg_port.sv",
    "build/eco/src/rtl/sod_level_table.sv",
    "build/eco/src/rtl/sod_histogram.sv",
    "build/eco/src/rtl/sod_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.832 +cases=build/eco/src/tests/cases",
      "+test=gaps +period_ns=0.832 +cases=build/eco/src/tests/cases",
      "+test=saturate +period_ns=0.832 +cases=build/eco/src/tests/cases",
      "+test=ties +period_ns=0.832 +cases=build/eco/src/tests/cases",
      "+test=levels +period_ns=0.832 +cases=build/eco/src/tests/cases",
      "+test=levelchange +period_ns=0.96 +cases=build/eco/src/tests/cases",
      "+test=segments +period_ns=0.832 +cases=build/eco/src/tests/cases",
      "+test=registers +period_ns=0.832 +cases=build/eco/src/tests/cases",
      "+test=histogram +period_ns=0.832 +cases=build/eco/src/tests/cases",
      "+test=reset_clk +period_ns=0.832 +cases=build/eco/src/tests/cases",
      "+test=reset_cfg +period_ns=0.952 +cases=build/eco/src/tests/cases",
      "+test=reset_min +period_ns=0.832 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/sod_model.py",
  "macros": [
    "sod_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sod_array_1200.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gbd",
    "claimed": 38.4
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
