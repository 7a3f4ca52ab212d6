{
  "top": "meq_lane",
  "files": [
    "rtl/meq_pkg.sv",
    "rtl/meq_cg.sv",
    "rtl/meq_mul.sv",
    "rtl/meq_cos_table.sv",
    "rtl/meq_capture.sv",
    "rtl/meq_nco.sv",
    "rtl/meq_xfir.sv",
    "rtl/meq_mimo.sv",
    "rtl/meq_adapt.sv",
    "rtl/meq_tap_xfer.sv",
    "rtl/meq_lane_cfg.sv",
    "rtl/meq_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_half",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_qtr",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_qtr_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "meq_lane_tb",
    "files": [
      "tb/meq_bench_pkg.sv",
      "tb/meq_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=lane_basic",
      "+test=lane_impulse",
      "+test=lane_fullscale",
      "+test=datapath",
      "+test=taps",
      "+test=adapt",
      "+test=fullscale",
      "+test=rst_core",
      "+test=rst_half",
      "+test=rst_qtr",
      "+test=cfg_live"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/engine.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/meq_lane/config.mk",
    "sdc": [
      "constraints/meq_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
