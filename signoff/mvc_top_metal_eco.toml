include = ["signoff/mvc_top.limits.toml", "signoff/mvc_top.common.toml", "signoff/kit_update.toml"]
design = "designs/mvc_top_metal_eco.json"

# The metal revision of the top: the error clear, mapped onto the base's
# spare cells and rewired on the base's routed database. Its RTL and bench
# are the base's with the patches of eco/error_clear applied by make.
[vars]
kit = "build/kit_update/platform"
cells = "build/kit_update/platform/lib"

[files]
synth = "build/mvc_top_metal_eco/synth.v"
def = "build/mvc_top_metal_eco/eco.def"
gds = "build/mvc_top_metal_eco/final.gds"

[[macro]]
name = "mvc_column"
lef = "build/mvc_column/mvc_column.lef"
gds = "build/mvc_column/final.gds"
lib = { slow = "build/mvc_column/mvc_column_slow.lib", typical = "build/mvc_column/mvc_column_typ.lib", fast = "build/mvc_column/mvc_column_fast.lib" }
report = "build/signoff/mvc_column/report.json"

[frozen]
start = "build/mvc_top/closure.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only revision: every cell of the base, spares and fill included, keeps its master and place, and the pins and outline stay those of release 1.0 that the base keeps"
