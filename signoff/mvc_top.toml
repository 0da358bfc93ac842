include = ["signoff/mvc_top.limits.toml", "signoff/mvc_top.common.toml", "signoff/kit_update.toml"]
design = "design.json"

# The updated kit, as make kit-update writes it
[vars]
kit = "build/kit_update/platform"
cells = "build/kit_update/platform/lib"

[files]
synth = "build/mvc_top/synth.v"
def = "build/mvc_top/closure.def"
gds = "build/mvc_top/final.gds"

[[macro]]
name = "mvc_column"
lef = "build/mvc_column/mvc_column.lef"
gds = "build/mvc_column/final.gds"
lib = { slow = "build/mvc_column/mvc_column_slow.lib", typical = "build/mvc_column/mvc_column_typ.lib", fast = "build/mvc_column/mvc_column_fast.lib" }
report = "build/signoff/mvc_column/report.json"

[frozen]
start = "signoff/pins_1.0/mvc_top.def"
keep = ["pins", "pin_order", "outline"]
reason = "the revision must drop into the chip floorplan of release 1.0, so the top keeps its pins, their order along each edge and its outline"
