# Global placement stage, sourced after a level's setup

source flow/lib/scan.tcl

# Cells that repair adds belong to no group, and legalization would push
# them out of every region. Each joins the region it was put in.
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  if {[llength $boxes] == 0} {
    return
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "FLOW: $joined new cells joined the region they lie in"
}

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cells first, then pins where their cells went, then cells again
global_placement -skip_io -density $place_density
constrain_pins $pin_sides
place_pins -hor_layers Metal3 -ver_layers $pin_layers
global_placement {*}$place_options -density $place_density

set chained 0
foreach chain $scan_chains {
  lassign $chain in_port out_port clock_port
  set flops {}
  foreach inst [scan_flops] {
    if {[scan_clock_port [$inst findITerm CLK]] eq $clock_port} {
      lappend flops $inst
    }
  }
  set flops [scan_safe_end [scan_order $flops] $sync_first_stages]
  scan_stitch $in_port $out_port $flops
  incr chained [llength $flops]
}
if {$chained != [llength [scan_flops]]} {
  error "[expr {[llength [scan_flops]] - $chained}] scan flops are on no chain"
}

estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -skip_pin_swap
join_regions
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_macros $macro_orientations
check_supplies
check_unconstrained

report_clock_slack $build/place_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/place_paths.txt
report_design_area > $build/place_area.txt
save_stage place
