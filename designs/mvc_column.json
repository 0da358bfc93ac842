{
  "top": "mvc_column",
  "files": [
    "rtl/mvc_sram.sv",
    "rtl/mvc_clock_gate.sv",
    "rtl/mvc_packer.sv",
    "rtl/mvc_wbuf.sv",
    "rtl/mvc_lcache.sv",
    "rtl/mvc_column.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mvc_column_ports_tb",
    "files": [
      "tests/column/mvc_column_ports_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+seed=1",
      "+seed=2",
      "+seed=3"
    ],
    "seconds": null
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mvc_column/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
