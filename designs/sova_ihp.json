{
  "top": "sova",
  "files": [
    "rtl/sova_pkg.sv",
    "rtl/ihp/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/llr_input.sv",
    "rtl/branch_metric.sv",
    "rtl/acs_unit.sv",
    "rtl/acs_array.sv",
    "rtl/best_state.sv",
    "rtl/rea_column.sv",
    "rtl/rea_array.sv",
    "rtl/row_select.sv",
    "rtl/llr_store.sv",
    "rtl/output_stage.sv",
    "rtl/stream_fifo.sv",
    "rtl/pass_control.sv",
    "rtl/apb_regs.sv",
    "rtl/config_sync.sv",
    "rtl/sova.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.208333,
      "target_ns": 5.208333
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "sova_tb",
    "files": [
      "tb/sova_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=pauses +seed=2",
      "+test=directed",
      "+test=extremes +seed=3",
      "+test=settings +seed=4",
      "+test=timeout",
      "+test=drain +seed=5",
      "+test=reset_clk +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_apb +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ext_scale +seed=8",
      "+test=privilege +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sova_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ihp.mk",
    "sdc": [
      "constraints/ihp/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
