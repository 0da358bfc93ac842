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

# The updated kit's views are the project's own, so their check is planted
# here with two of its bad inputs: each damages the views in sign-off's copy
# of the build, and the check must reject them for its own reason.
[[fault]]
name = "kit_banned_cell_kept"
build = "/usr/bin/python3 tests/cases/kit_update/make_bad.py --kit $FLOW_HOME/platforms/ihp-sg13g2 --good build/kit_update --case kept_cell --in-place"
command = "/usr/bin/python3 checks/kit_update.py --kit $FLOW_HOME/platforms/ihp-sg13g2 --updated build/kit_update/platform --banned build/kit_update/banned_cells.txt"
says = "still holds banned cell"

[[fault]]
name = "kit_top_metal_scaled"
build = "/usr/bin/python3 tests/cases/kit_update/make_bad.py --kit $FLOW_HOME/platforms/ihp-sg13g2 --good build/kit_update --case top_metal --in-place"
command = "/usr/bin/python3 checks/kit_update.py --kit $FLOW_HOME/platforms/ihp-sg13g2 --updated build/kit_update/platform --banned build/kit_update/banned_cells.txt"
says = "TopMetal1 ratios 1.1000 to 1.1000, expected 1.0600"
