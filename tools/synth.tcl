# Synthesis of one level, driven by tools/tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Slow corner, macros last because the first library sets the units
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_lef -tech $::env(TECH_LEF)
read_lef {*}$::env(SYNTH_LEFS)
source $::env(PLATFORM_DIR)/setRC.tcl

# Registers must pair by name with the RTL for the sign-off logic checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units kept apart give every cell its unit's name, for placement regions
if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_estimate > $out/synth_estimate.txt
write_netlist -flat -paths $out/synth.v
