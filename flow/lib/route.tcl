# Global and detailed routing, sourced after a level's setup

set ::clock_tree_built 1
load_stage_corners cts {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# The reset trees stay kept from repair, except while antenna diodes go on
# their wires.
set reset_trees [concat [get_cells -quiet reset_tree*] [get_nets -quiet reset_tree*]]
proc keep_reset_trees {keep} {
  if {[llength $::reset_trees] == 0} {
    return
  } elseif {$keep} {
    set_dont_touch $::reset_trees
  } else {
    unset_dont_touch $::reset_trees
  }
}

if {[info exists partition]} {
  source flow/lib/antenna.tcl
  keep_reset_trees 0
  protect_partition_pins $partition
  keep_reset_trees 1
}

# Global route, then repair on its parasitics
global_route -allow_congestion -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack $build/route_global_slack.txt {slow fast}

global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack $build/route_repaired_slack.txt {slow fast}

keep_reset_trees 0
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
write_guides $build/route.guide

detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1

# This repair extracts once for both corners, with the slow corner's
# rules, because sign-off's larger wire capacitance there cost weak drivers
# on long wires up to 0.27 ns that the nominal rules did not show. The
# fast corner reads slow wires here, so hold is repaired again on each
# corner's own parasitics after it.
keep_reset_trees 1
repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns_max.rules] \
  -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
check_antennas -report_file $build/route_antenna.rpt
