include = ["signoff/mvc_column.limits.toml", "signoff/mvc_column.common.toml"]

[files]
synth = "build/mvc_column/synth.v"
def = "build/mvc_column/final.def"
gds = "build/mvc_column/final.gds"
