# Views of the partition for the top

source flow/mvc_column/setup.tcl

# One corner a session, because a session with several corners writes the
# slow clock-to-output into every timing model. The constraints leave out
# their drivers here (TIMING_VIEWS), because a driving cell would be counted
# into every arc of the model.
set view $::env(FLOW_VIEW)
set stage $::env(FLOW_ABSTRACT_FROM)
set corner [expr {$view eq "lef" ? "slow" : $view}]
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_views $corner
read_db $build/$stage.odb
read_constraints $sdc
set_parasitics
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
} else {
  write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
}
