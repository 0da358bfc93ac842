# Views of the placed partition for the top

source flow/mvc_column/setup.tcl

# One corner a session, because a session with several corners writes the
# slow clock-to-output into every timing model
set view $::env(FLOW_VIEW)
set corner [expr {$view eq "lef" ? "slow" : $view}]
read_views $corner
read_db $build/place.odb

# The top gives its own drivers, and a driving cell here would be counted
# into every arc of the model.
rename ::set_driving_cell ::plain_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $sdc
rename ::set_driving_cell {}
rename ::plain_set_driving_cell ::set_driving_cell
set_parasitics
estimate_parasitics -placement

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
} else {
  write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
}
