{
  "top": "mvc_top",
  "files": [
    "build/eco/error_clear/rtl/mvc_sram.sv",
    "build/eco/error_clear/rtl/mvc_clock_gate.sv",
    "build/eco/error_clear/rtl/mvc_sync.sv",
    "build/eco/error_clear/rtl/mvc_reset_sync.sv",
    "build/eco/error_clear/rtl/mvc_packer.sv",
    "build/eco/error_clear/rtl/mvc_wbuf.sv",
    "build/eco/error_clear/rtl/mvc_lcache.sv",
    "build/eco/error_clear/rtl/mvc_column.sv",
    "build/eco/error_clear/rtl/mvc_copy_port.sv",
    "build/eco/error_clear/rtl/mvc_sched.sv",
    "build/eco/error_clear/rtl/mvc_axi.sv",
    "build/eco/error_clear/rtl/mvc_comp.sv",
    "build/eco/error_clear/rtl/mvc_ofifo.sv",
    "build/eco/error_clear/rtl/mvc_timing.sv",
    "build/eco/error_clear/rtl/mvc_regs.sv",
    "build/eco/error_clear/rtl/mvc_top.sv"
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
      "build/eco/error_clear/tb/mvc_model.sv",
      "build/eco/error_clear/tb/mvc_axi_slave.sv",
      "build/eco/error_clear/tb/mvc_video_source.sv",
      "build/eco/error_clear/tb/mvc_apb_driver.sv",
      "build/eco/error_clear/tb/mvc_output_checker.sv",
      "build/eco/error_clear/tb/mvc_tb.sv"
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
      "+test=late_line,corners",
      "+test=late_burst +late_first_line",
      "+test=error_clear"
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
