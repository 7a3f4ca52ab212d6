{
  "top": "meq_top",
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
    "rtl/meq_lane.sv",
    "rtl/meq_clkmux.sv",
    "rtl/meq_clkgen.sv",
    "rtl/meq_rst_sync.sv",
    "rtl/meq_sram.sv",
    "rtl/meq_combine.sv",
    "rtl/meq_error.sv",
    "rtl/meq_record.sv",
    "rtl/meq_tapmgr.sv",
    "rtl/meq_bridge.sv",
    "rtl/meq_axil.sv",
    "rtl/meq_regs.sv",
    "rtl/meq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_qtr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meq_top_tb",
    "files": [
      "tb/meq_bench_pkg.sv",
      "tb/meq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=record",
      "+test=presets",
      "+test=axi",
      "+test=rst_core",
      "+test=rst_half",
      "+test=rst_qtr",
      "+test=mismatch",
      "+test=cfg_live",
      "+test=phase",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64",
    "meq_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/meq_top/config.mk",
    "sdc": [
      "constraints/meq_top.func.sdc"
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
