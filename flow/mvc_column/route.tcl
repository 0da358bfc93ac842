# Routing of mvc_column

source flow/mvc_column/setup.tcl
source flow/mvc_column/clock.tcl
source flow/lib/route.tcl

# The routed repair extracts at nominal capacitance for both corners, and
# sign-off scales it by corner, which made one SRAM data path miss setup
# there while the flow saw 0.4 ns to spare. The last repair reads sign-off's
# parasitics, and clock buffers are upsized against sign-off's slew limit.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_corner_parasitics $build/route.spef
report_corner_slack $build/route_signoff_slack.txt {slow fast}

set before [net_shapes]
global_route -start_incremental
upsize_clock_buffers $clock_slew_limit
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
check_placement -verbose
route_touched_nets $before $build/route_closure_drc.rpt
save_stage route
