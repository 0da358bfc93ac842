include = ["signoff/mvc_top.limits.toml", "signoff/mvc_top.common.toml"]

[files]
synth = "build/mvc_top/synth.v"
def = "build/mvc_top/closure.def"
gds = "build/mvc_top/final.gds"

[[macro]]
name = "mvc_column"
lef = "build/mvc_column/mvc_column.lef"
gds = "build/mvc_column/final.gds"
lib = { slow = "build/mvc_column/mvc_column_slow.lib", typical = "build/mvc_column/mvc_column_typ.lib", fast = "build/mvc_column/mvc_column_fast.lib" }
