# Utilization of one level's layout: cells and macros over the core

source $::env(FLOW_SETUP)

set report_file $::env(UTIL_REPORT)
if {[info exists ::env(UTIL_RANGE)]} {
  set utilization_range $::env(UTIL_RANGE)
}
lassign $utilization_range low high

foreach lef $lefs {
  read_lef $lef
}

# A synthesized netlist is measured against the core of the floorplan
# settings, a layout against its own rows.
if {[info exists ::env(UTIL_NETLIST)]} {
  set source $::env(UTIL_NETLIST)
  read_verilog $source
  link_design $design
  set block [ord::get_db_block]
  set core_size [list $core_width $core_height]
  set core_source "the floorplan settings"
} else {
  set source $::env(UTIL_DEF)
  read_def $source
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_size [list [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  set core_source "its rows"
}
set core_area [expr {[lindex $core_size 0] * [lindex $core_size 1]}]

# Fillers and decaps only fill the rows, so they are left out. Antenna
# diodes count as cells. The kit has no tap cells.
set areas [dict create cells 0.0 macros 0.0 fill 0.0]
set counts [dict create cells 0 macros 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master isFiller]} {
    set kind fill
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}
set used [expr {[dict get $areas cells] + [dict get $areas macros]}]
set utilization [expr {$used / $core_area}]
set ok [expr {$utilization >= $low && $utilization <= $high}]

set report [open $report_file w]
puts $report "utilization $design from $source"
puts $report [format "core        %.2f x %.2f um, %.0f um2, from %s" {*}$core_size $core_area $core_source]
foreach kind {cells macros fill} {
  puts $report [format "%-11s %7d instances, %12.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $report [format "utilization %.2f%% (cells and macros), allowed %.1f%% to %.1f%%" \
  [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
puts $report "verdict [expr {$ok ? "PASS" : "FAIL utilization"}]"
close $report
puts [exec cat $report_file]
