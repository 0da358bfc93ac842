include = ["signoff/mvc_top.limits.toml", "signoff/mvc_top.common.toml", "signoff/kit_update.toml"]

# The ECO layout on the updated kit, with the ECO partition
[vars]
layout = "build/mvc_top_eco/final"
kit = "build/kit_update/platform"
cells = "build/kit_update/platform/lib"

[files]
synth = "build/mvc_top_eco/synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "mvc_column"
lef = "build/mvc_column_eco/mvc_column.lef"
gds = "build/mvc_column_eco/final.gds"
lib = { slow = "build/mvc_column_eco/mvc_column_slow.lib", typical = "build/mvc_column_eco/mvc_column_typ.lib", fast = "build/mvc_column_eco/mvc_column_fast.lib" }
report = "build/signoff/mvc_column_eco/report.json"

[frozen]
start = "build/mvc_top/closure.def"
keep = ["pins", "outline"]
reason = "the ECO replaces banned cells and repairs timing, so cells, nets and wires change, but the pins and outline that the chip relies on must not"
