# Clock tree stage, sourced after a level's setup and clock settings

load_stage_corners place {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

if {[info exists sram_clock_advance]} {
  source flow/lib/sram_clock.tcl
  set sram_clock_pins [detach_sram_clocks $sram]
}
if {[info exists far_clock_groups]} {
  source flow/lib/far_clock.tcl
  set far_clock_pins [detach_far_clocks $far_clock_groups]
}

# The clocks are asynchronous to each other, so no tree waits for another.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
  -max_skew $cts_max_skew -no_tree_balance

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[info exists sram_clock_advance]} {
  attach_sram_clocks $sram_clock_pins $sram_clock_advance slow
}
if {[info exists far_clock_groups]} {
  attach_far_clocks $far_clock_pins slow
}

repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_unconstrained
report_corner_slack $build/cts_slack.txt {slow fast}
report_clock_skew -digits 3 > $build/cts_clock.txt
report_clock_latency -digits 3 >> $build/cts_clock.txt
if {[info exists sram_clock_advance]} {
  report_sram_clocks $sram_clock_pins {slow fast} $build/cts_clock.txt
}
if {[info exists far_clock_groups]} {
  report_far_clocks $far_clock_pins {slow fast} $build/cts_clock.txt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $build/cts_paths.txt
report_design_area > $build/cts_area.txt
save_stage cts
