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

# Port-level bench of the partition against its own specification
[[extra_bench]]
top = "mvc_column_ports_tb"
files = ["tests/column/mvc_column_ports_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
