# Fill, extraction, final reports and the routed database

set ::clock_tree_built 1
load_stage_corners route {slow fast}
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_corner_slack $build/final_slack.txt {slow fast}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/final_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $build/final_paths.txt
report_clock_skew -digits 3 > $build/final_clock.txt
report_clock_latency -digits 3 >> $build/final_clock.txt
report_design_area > $build/final_area.txt
check_antennas -report_file $build/final_antenna.rpt
detailed_route -check_only -output_drc $build/final_drc.rpt

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
