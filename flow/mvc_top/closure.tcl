# Timing closure of mvc_top on the routed database

source flow/mvc_top/setup.tcl
source flow/mvc_top/clock.tcl
set ::clock_tree_built 1

# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one, and it reads the parasitics before the
# constraints, so that the port budgets take their reference register from
# the routed tree. This session does the same, because the stages before
# read the constraints on estimates and chose a reference register that
# sign-off reads 0.6 ns later.
set capacitance_scale {slow 1.12 fast 0.88}
dict for {corner factor} $capacitance_scale {
  exec python3 flow/lib/spef_corner.py $build/final.spef $factor $build/closure_$corner.spef
}

define_corners slow fast
foreach lef $lefs {
  read_lef $lef
}
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build/final.odb
set_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build/closure_$corner.spef
}
read_constraints $sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
report_corner_slack $build/closure_before.txt {slow fast}

remove_fillers
set before [net_shapes]
global_route -start_incremental

# Setup repair can take away a port's buffer and hand its loads to the
# port, so such an input gets a buffer again.
set buffered 0
foreach sta_port [all_inputs -no_clocks] {
  set net [[sta::sta_to_db_port $sta_port] getNet]
  if {$net eq "NULL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|antennanp)} [$master getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $sta_port] \
      -buffer_name port_buffer -net_name port_buffer]
    incr buffered
  }
}
puts "FLOW: $buffered input ports buffered again"

# Midway between early and late arrival of a clock at a pin
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# The partitions' registers should meet the clock with the top's. Each
# partition's view gives the latest insertion inside it, so its clock pin
# should see the top's mean arrival less that. The tree left some pins
# early, and buffers beside the pin make up the difference.
set view [read [set file [open $partition_build/mvc_column_slow.lib]]]
close $file
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)} $view -> inside]} {
  error "the partition's slow view gives no clock insertion"
}

# A partition whose clock pin the tree left late, behind small buffers on
# long wires, gets every buffer on its clock path at the largest size. The
# tree of the rebuilt top left u_column1's pin 0.73 ns behind the others.
proc clock_path_buffers {pin} {
  set buffers {}
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  while {[set net [$iterm getNet]] ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    lappend buffers $inst
    set iterm [$inst findITerm A]
  }
  return $buffers
}

set mean [mean_clock_arrival clk_core slow]
set upsized 0
foreach instance [get_cells -filter "ref_name == $partition"] {
  set pin [get_pins [get_full_name $instance]/$partition_clock_pin]
  if {[clock_arrival $pin clk_core slow] + $inside <= $mean + 0.1} continue
  foreach inst [clock_path_buffers $pin] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_16
      incr upsized
    }
  }
  puts "FLOW: [get_full_name $instance] clock pin late, now at [format %.3f [clock_arrival $pin clk_core slow]] ns"
}
puts "FLOW: $upsized buffers upsized on late partitions' clock paths"

set mean [mean_clock_arrival clk_core slow]
set balanced 0
foreach instance [get_cells -filter "ref_name == $partition"] {
  set pin [get_pins [get_full_name $instance]/$partition_clock_pin]
  set box [[[ord::get_db_block] findITerm [get_full_name $pin]] getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [expr {[ord::dbu_to_microns [$box yMin]] - 10}]]
  for {set count 0} {$count < 8} {incr count} {
    set arrival [clock_arrival $pin clk_core slow]
    if {$arrival + $inside >= $mean - 0.1} break
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location $location \
      -buffer_name partition_clock -net_name partition_clock
    incr balanced
  }
  puts "FLOW: [get_full_name $instance] clock pin at [format %.3f $arrival] ns, inside [format %.3f $inside], top mean [format %.3f $mean]"
}
puts "FLOW: $balanced buffers ahead of the partitions' clock pins"

# Port budgets count from the mean clock arrival, and the plan keeps the
# port registers within 300 ps of it. The tree left a few early, so each
# gets buffers ahead of its clock pin until it is back within the spread.
set port_registers {}
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only] \
  [get_fanin -to [all_outputs] -startpoints_only]] {
  set inst [$pin instance]
  if {$inst eq "NULL" || ![string match sg13g2_sdf* [get_property $inst ref_name]]} continue
  dict set port_registers [get_full_name $inst] [get_pins -of_objects $inst -filter "name == CLK"]
}
set delayed 0
foreach clock {clk_core clk_video clk_apb} {
  set mean [mean_clock_arrival $clock slow]
  dict for {name clock_pin} $port_registers {
    if {[get_name [lindex [get_property $clock_pin clocks] 0]] ne $clock} continue
    for {set count 0} {$count < 6} {incr count} {
      if {[clock_arrival $clock_pin $clock slow] >= $mean - $port_register_spread + 0.05} break
      set location [[sta::sta_to_db_inst [$clock_pin instance]] getLocation]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin \
        -location [lmap value $location {ord::dbu_to_microns $value}] \
        -buffer_name port_clock -net_name port_clock
      incr delayed
    }
  }
}
puts "FLOW: [dict size $port_registers] port registers, $delayed clock buffers added"

upsize_clock_buffers $clock_slew_limit

# Useful skew. The scheduler's paths from its window registers into
# buffer_write miss setup on sign-off's parasitics by up to 0.2 ns, while
# the paths out of buffer_write have some 6 ns in hand. A register that
# misses setup, with room after it and for hold before it, takes its clock
# through a buffer, up to three. Port registers keep their clock.
set skewed 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 \
  -endpoint_path_count 1] {
  set inst [[$path_end pin] instance]
  if {$inst eq "NULL" || ![string match sg13g2_sdf* [get_property $inst ref_name]]} continue
  if {[dict exists $port_registers [get_full_name $inst]]} continue
  set clock_pin [get_pins -of_objects $inst -filter "name == CLK"]
  set data [get_pins -of_objects $inst -filter "name == D"]
  set output [get_pins -of_objects $inst -filter "direction == output"]
  for {set count 0} {$count < 3} {incr count} {
    if {[get_property $data slack_max] >= $setup_margin || [get_property $output slack_max] < 1.0 \
      || [get_property $data slack_min] < 0.1} break
    set location [[sta::sta_to_db_inst $inst] getLocation]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin \
      -location [lmap value $location {ord::dbu_to_microns $value}] \
      -buffer_name useful_skew -net_name useful_skew
    incr skewed
  }
}
puts "FLOW: $skewed clock buffers for useful skew"

repair_timing -hold -hold_margin $routed_hold_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
check_placement -verbose

route_touched_nets $before $build/closure_drc.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/closure.spef
dict for {corner factor} $capacitance_scale {
  exec python3 flow/lib/spef_corner.py $build/closure.spef $factor $build/closure_$corner.spef
  read_spef -corner $corner $build/closure_$corner.spef
}
report_corner_slack $build/closure_slack.txt {slow fast}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/closure_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $build/closure_paths.txt
report_design_area > $build/closure_area.txt
check_antennas -report_file $build/closure_antenna.rpt
detailed_route -check_only -output_drc $build/closure_drc.rpt

write_db $build/closure.odb
write_def $build/closure.def
write_verilog $build/closure.v
