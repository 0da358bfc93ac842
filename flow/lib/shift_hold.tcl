# Hold repair in scan shift, on the trees of the clock tree stage. The
# functional constraints hold scan_in at 0, so its path into the first flop
# of each chain is timed only here.

source $::env(FLOW_SETUP)
source [file dirname $::env(FLOW_SETUP)]/clock.tcl
set ::clock_tree_built 1
load_stage_corners cts {slow fast}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin

# Routing took most of the margin from these paths in a first run, so each
# scan input gets buffers in front of its first flop until it keeps more.
foreach port [get_ports scan_in*] {
  for {set added 0} {$added < 8} {incr added} {
    set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
    if {$path eq "" || [sta::time_sta_ui [$path slack]] >= $scan_input_hold_margin} break
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [$path pin] \
      -buffer_name scan_input_hold -net_name scan_input_hold
    estimate_parasitics -placement
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack $build/cts_shift_slack.txt {slow fast}
save_stage cts
