include = ["signoff/mvc_column.limits.toml", "signoff/mvc_column.common.toml", "signoff/kit_update.toml"]

# The ECO layout on the updated kit. The frozen layout is timed on the same
# parasitics, with the Liberty that still holds the banned cells, by
# -D layout=build/mvc_column/final -D cells=$FLOW_HOME/platforms/ihp-sg13g2/lib.
[vars]
layout = "build/mvc_column_eco/final"
kit = "build/kit_update/platform"
cells = "build/kit_update/platform/lib"

[files]
synth = "build/mvc_column_eco/synth.v"
def = "$layout.def"
gds = "$layout.gds"

[frozen]
start = "build/mvc_column/final.def"
keep = ["pins", "outline"]
reason = "the ECO replaces banned cells and repairs timing, so cells, nets and wires change, but the pins and outline that the top relies on must not"
