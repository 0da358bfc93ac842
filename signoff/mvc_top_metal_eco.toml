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

# Crossings of the error clear. The revision's registers are spare flops,
# named by their group: request spare_26_flop0, the core's synchronizer
# spare_42_flop0 and spare_42_flop1, acknowledge spare_29_flop0, the APB
# side's synchronizer spare_26_flop1 and spare_13_flop0.
[[crossing]]
scheme = "synchroniser"
from = ["spare_26_flop0"]
reason = "clear request, held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["spare_29_flop0"]
reason = "clear acknowledge, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["spare_00_flop*", "spare_01_flop*", "spare_13_flop1", "spare_14_flop*", "spare_15_flop*", "spare_27_flop*", "spare_28_flop*", "spare_39_flop*", "spare_40_flop*"]
reason = "clear mask and register select, held from before the request rises until the acknowledge has returned, and taken by the core only in the cycle after its synchronized request rises"
