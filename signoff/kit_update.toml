# The kit after its update, as make kit-update writes it: each corner's cell
# Liberty without the banned cells, extraction rules with the higher wire
# capacitance, and the technology LEF that carries the same figures. The
# slow and fast corners' rules carry sign-off's own 1.12 and 0.88 on top,
# because sign-off takes a project's rules as given.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$cells/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "$kit/rcx_patterns_max.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$cells/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$cells/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "$kit/rcx_patterns_min.rules"

[platform]
lef = ["build/kit_update/platform/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
