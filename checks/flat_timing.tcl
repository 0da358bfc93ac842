# Flat timing of mvc_top with its four partitions, one corner and mode a session

source flow/lib/common.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set name ${mode}_$corner
file mkdir $out
set failures {}

# Kit views only, so that every partition instance links to its netlist
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
read_liberty $platform/lib/${sram}_[dict get $sram_corners $corner].lib

# Both netlists as one design
read_verilog $::env(FLAT_COLUMN_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier mvc_top

set partitions {}
foreach instance [[ord::get_db_block] getModInsts] {
  if {[string match mvc_column* [[$instance getMaster] getName]]} {
    lappend partitions [$instance getName]
  }
}
set partitions [lsort $partitions]
set unlinked 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    incr unlinked
  }
}
set srams [llength [get_cells -hierarchical -filter "ref_name == $sram"]]
set leaves [sta::network_leaf_instance_count]
if {[llength $partitions] != 4 || $unlinked > 0 || $srams != 16} {
  lappend failures link
}

# Parasitics before the constraints, because the port budgets take their
# reference register from the clock arrivals that the SDC reads
read_spef $::env(FLAT_TOP_SPEF)
foreach {instance spef} $::env(FLAT_COLUMN_SPEFS) {
  read_spef -path $instance $spef
}

set ::clock_tree_built 1
read_constraints $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# On-chip variation as at sign-off
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set annotation_file [open $out/${name}_annotation.txt w]
puts $annotation_file $annotation
close $annotation_file
# Annotation: every driver of every level. An unread input port has no
# wire, so sign-off's parasitics hold no net for it, nor for an output that
# drives nothing.
set unannotated 0
set partial -1
set unread 0
set unloaded 0
set missing {}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  set unannotated -1
}
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set listing 1
    continue
  } elseif {[regexp {^Found} $line]} {
    set listing 0
    continue
  }
  set pin [string trim $line]
  if {!$listing || $pin eq ""} continue
  set port [get_ports -quiet $pin]
  if {[llength $port] == 1 && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    incr unread
    continue
  }
  # A driver whose net has no load (a spare cell's open output) has no
  # wire either
  set driver [get_pins -quiet $pin]
  if {[llength $driver] == 1} {
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 1} {
      incr unloaded
      continue
    }
  }
  incr unannotated
  if {[regexp {^(u_column\d+)/} $pin -> instance]} {
    dict incr missing $instance
  } else {
    dict incr missing mvc_top
  }
}
if {$unannotated != 0 || $partial != 0} {
  lappend failures annotation
}

set report [open $out/$name.txt w]
puts $report "flat $mode $corner"
puts $report "link leaves $leaves unlinked $unlinked partitions [llength $partitions] ($partitions) srams $srams"
puts $report "annotation unannotated $unannotated partial $partial by level {$missing}, unread input ports $unread, outputs driving nothing $unloaded"

# Slack of each path group, ports included
set scene [[lindex [sta::scenes] 0] name]
puts $report [format "%-6s %-12s %9s %10s %6s %9s %10s %6s" slack group setup tns fail hold tns fail]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  lassign [group_slack [list $group] max $scene] setup setup_total setup_failing
  lassign [group_slack [list $group] min $scene] hold hold_total hold_failing
  puts $report [format "%-6s %-12s %9s %10.3f %6d %9s %10.3f %6d" slack [string map {" " _} $group] \
    $setup $setup_total $setup_failing $hold $hold_total $hold_failing]
}

# Port paths count from the mean clock arrival of the top's registers,
# and sign-off judges them at the top with the partition's views. In one
# flat design that mean takes in the partitions' registers as well, which
# moves every port budget, so port paths are listed here and only the
# paths between registers and macros decide.
foreach {side check} {max setup min hold} {
  set inside 0
  set at_ports 0
  set worst_port ""
  foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 8] {
    set start [$path_end startpoint]
    set end [$path_end pin]
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
      incr at_ports
      if {$worst_port eq ""} {
        set worst_port [format "%.3f from %s to %s" [sta::time_sta_ui [$path_end slack]] \
          [get_full_name $start] [get_full_name $end]]
      }
    } else {
      incr inside
    }
  }
  puts $report "failing $check between registers $inside, at ports $at_ports (listed only) $worst_port"
  if {$inside > 0} {
    lappend failures $check
  }
}

# Worst path of each group, then paths across the partition edges, into
# or out of each instance
set paths $out/${name}_paths.txt
report_checks -path_delay max -group_path_count 1 -digits 3 > $paths
report_checks -path_delay min -group_path_count 1 -digits 3 >> $paths
foreach instance $partitions {
  set edge [get_pins $instance/*]
  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -through $edge -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts $report "boundary $instance $check: no path"
      lappend failures "boundary $instance"
      continue
    }
    set end [lindex $ends 0]
    puts $report [format "boundary %-10s %-5s %7.3f from %s to %s" $instance $check \
      [sta::time_sta_ui [$end slack]] [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
  }
  report_checks -path_delay max -through $edge -group_path_count 2 -digits 3 >> $paths
  report_checks -path_delay min -through $edge -group_path_count 2 -digits 3 >> $paths
}

if {$mode eq "func"} {
  source checks/clock_levels.tcl
}

if {[llength $failures] > 0} {
  puts $report "verdict FAIL [join [lsort -unique $failures] {, }]"
} else {
  puts $report "verdict PASS"
}
close $report
puts [exec cat $out/$name.txt]
