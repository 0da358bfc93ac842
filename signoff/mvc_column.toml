include = ["signoff/mvc_column.limits.toml", "signoff/mvc_column.common.toml", "signoff/kit_update.toml"]

# The updated kit, as make kit-update writes it
[vars]
kit = "build/kit_update/platform"
cells = "build/kit_update/platform/lib"

[files]
synth = "build/mvc_column/synth.v"
def = "build/mvc_column/final.def"
gds = "build/mvc_column/final.gds"

[frozen]
start = "signoff/pins_1.0/mvc_column.def"
keep = ["pins", "pin_order", "outline"]
reason = "the revision must drop into the chip floorplan of release 1.0, which places the partition four times and routes to its pins, so its pins, their order along each edge and its outline stay as they were"

# The full-chip bench, which tests the partition where it stands, as
# dut.u_column0 to u_column3 of the top, beside the partition's own
# port-level bench. Its runs count for coverage and mutants, but not at a
# release, where the port-level bench alone binds.
[[extra_bench]]
top = "mvc_tb"
files = [
  "rtl/mvc_sync.sv", "rtl/mvc_reset_sync.sv", "rtl/mvc_copy_port.sv", "rtl/mvc_sched.sv",
  "rtl/mvc_axi.sv", "rtl/mvc_comp.sv", "rtl/mvc_ofifo.sv", "rtl/mvc_timing.sv",
  "rtl/mvc_regs.sv", "rtl/mvc_top.sv",
  "tb/mvc_model.sv", "tb/mvc_axi_slave.sv", "tb/mvc_video_source.sv", "tb/mvc_apb_driver.sv",
  "tb/mvc_output_checker.sv", "tb/mvc_tb.sv",
]
plusargs = [
  "+test=workload", "+test=genlock", "+test=reset_core", "+test=reset_video", "+test=reset_apb",
  "+test=refpulse", "+test=window", "+test=input_faults", "+test=late_burst", "+test=late_line",
  "+test=late_burst +late_first_line", "+test=corners",
]
