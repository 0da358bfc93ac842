{
  "top": "mvc_top",
  "files": [
    "rtl/mvc_sram.sv",
    "rtl/mvc_clock_gate.sv",
    "rtl/mvc_sync.sv",
    "rtl/mvc_reset_sync.sv",
    "rtl/mvc_packer.sv",
    "rtl/mvc_wbuf.sv",
    "rtl/mvc_lcache.sv",
    "rtl/mvc_column.sv",
    "rtl/mvc_copy_port.sv",
    "rtl/mvc_sched.sv",
    "rtl/mvc_axi.sv",
    "rtl/mvc_comp.sv",
    "rtl/mvc_ofifo.sv",
    "rtl/mvc_timing.sv",
    "rtl/mvc_regs.sv",
    "rtl/mvc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_video",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_video_n",
      "active": "low"
    },
    {
      "port": "rst_apb_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "mvc_tb",
    "files": [
      "tb/mvc_model.sv",
      "tb/mvc_axi_slave.sv",
      "tb/mvc_video_source.sv",
      "tb/mvc_apb_driver.sv",
      "tb/mvc_output_checker.sv",
      "tb/mvc_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=genlock",
      "+test=reset_core",
      "+test=reset_video",
      "+test=reset_apb",
      "+test=refpulse",
      "+test=window",
      "+test=input_faults",
      "+test=late_burst",
      "+test=late_line",
      "+test=late_burst +late_first_line",
      "+test=corners"
    ],
    "seconds": null
  },
  "spec": "doc/specification.rst",
  "model": "tb/mvc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "mvc_column"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mvc_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_lines",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
