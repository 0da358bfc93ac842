include = ["signoff/mvc_top.limits.toml", "signoff/mvc_top.common.toml", "signoff/kit_update.toml"]

# The ECO layout on the updated kit, with the ECO partition. The frozen
# layout is timed on the same parasitics, with the Liberty that still holds
# the banned cells and the frozen partition, by -D layout=build/mvc_top/closure
# -D cells=$FLOW_HOME/platforms/ihp-sg13g2/lib -D partition=build/mvc_column.
[vars]
layout = "build/mvc_top_eco/final"
partition = "build/mvc_column_eco"
kit = "build/kit_update/platform"
cells = "build/kit_update/platform/lib"

[files]
synth = "build/mvc_top_eco/synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "mvc_column"
lef = "$partition/mvc_column.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/mvc_column_slow.lib", typical = "$partition/mvc_column_typ.lib", fast = "$partition/mvc_column_fast.lib" }
report = "build/signoff/mvc_column_eco/report.json"

[frozen]
start = "build/mvc_top/closure.def"
keep = ["pins", "outline"]
reason = "the ECO replaces banned cells and repairs timing, so cells, nets and wires change, but the pins and outline that the chip relies on must not"
