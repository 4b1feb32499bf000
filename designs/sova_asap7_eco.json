{
  "top": "sova",
  "files": [
    "build/eco/source/rtl/sova_pkg.sv",
    "build/eco/source/rtl/asap7/clock_gate.sv",
    "build/eco/source/rtl/sync_cell.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/llr_input.sv",
    "build/eco/source/rtl/branch_metric.sv",
    "build/eco/source/rtl/acs_unit.sv",
    "build/eco/source/rtl/acs_array.sv",
    "build/eco/source/rtl/best_state.sv",
    "build/eco/source/rtl/rea_column.sv",
    "build/eco/source/rtl/rea_array.sv",
    "build/eco/source/rtl/row_select.sv",
    "build/eco/source/rtl/llr_store.sv",
    "build/eco/source/rtl/output_stage.sv",
    "build/eco/source/rtl/stream_fifo.sv",
    "build/eco/source/rtl/pass_control.sv",
    "build/eco/source/rtl/apb_regs.sv",
    "build/eco/source/rtl/config_sync.sv",
    "build/eco/source/rtl/sova.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0416,
      "target_ns": 1.0416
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
    "top": "sova_tb",
    "files": [
      "build/eco/source/tb/sova_tb.sv"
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
  "model": "build/eco/source/model/sova_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/asap7.mk",
    "sdc": [
      "constraints/asap7/flow.sdc"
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
