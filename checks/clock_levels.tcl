# Core clock across both levels, in a flat session of checks/flat_timing.tcl

# Targets. The boundary budgets take the port registers of both levels to
# lie within 0.3 ns of one mean, so each partition's flops must be that
# close to the top's. The SRAMs' early branch of about 1.0 ns at the slow
# corner is held to 0.8 to 1.2 ns.
set level_offset_limit 0.300
set sram_advance_range {0.8 1.2}

# Insertion delay of a clock pin, midway between its early and late arrival
proc insertion {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]
}

set groups [dict create mvc_top {}]
foreach instance $partitions {
  dict set groups $instance {}
  dict set groups $instance/sram {}
}
set sram_pins {}
set sram_names {}
foreach cell [get_cells -hierarchical -filter "ref_name == $sram"] {
  set pin [get_pins [get_full_name $cell]/A_CLK]
  set level mvc_top
  regexp {^(u_column\d+)/(.*)/A_CLK$} [get_full_name $pin] -> level macro
  dict lappend groups $level/sram [insertion $pin]
  dict lappend sram_pins $level [list $macro [insertion $pin]]
  dict set sram_names [get_full_name $pin] 1
}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set full_name [get_full_name $pin]
  if {[dict exists $sram_names $full_name]} continue
  set level mvc_top
  regexp {^(u_column\d+)/} $full_name -> level
  dict lappend groups $level [insertion $pin]
}

set clock_report [open $out/clock_$corner.txt w]
puts $clock_report "clock clk_core $corner, insertion delay in ns"
puts $clock_report [format "%-16s %6s %8s %8s %8s %8s" sinks count min mean max skew]
set everything {}
set means {}
foreach {level values} $groups {
  if {[llength $values] == 0} {
    puts $clock_report "$level: no clock pins found"
    lappend failures "clock pins of $level"
    continue
  }
  lassign [spread $values] count low mean high
  dict set means $level $mean
  puts $clock_report [format "%-16s %6d %8.3f %8.3f %8.3f %8.3f" $level $count $low $mean $high [expr {$high - $low}]]
  set everything [concat $everything $values]
}
lassign [spread $everything] count low mean high
puts $clock_report [format "%-16s %6d %8.3f %8.3f %8.3f %8.3f" all $count $low $mean $high [expr {$high - $low}]]

# Partition flops against the top's, and SRAMs against their partition
foreach instance $partitions {
  if {![dict exists $means $instance] || ![dict exists $means mvc_top]} continue
  set top_mean [dict get $means mvc_top]
  set offset [expr {[dict get $means $instance] - $top_mean}]
  set ok [expr {abs($offset) <= $level_offset_limit}]
  puts $clock_report [format "level %-10s flops %+.3f ns from the top's mean, limit %.3f: %s" \
    $instance $offset $level_offset_limit [expr {$ok ? "met" : "missed"}]]
  if {!$ok} {
    lappend failures "clock level $instance"
  }
  if {![dict exists $sram_pins $instance]} continue
  lassign $sram_advance_range least most
  foreach entry [dict get $sram_pins $instance] {
    lassign $entry macro arrival
    set advance [expr {[dict get $means $instance] - $arrival}]
    set ok [expr {$corner ne "slow" || ($advance >= $least && $advance <= $most)}]
    puts $clock_report [format "sram  %-10s %-26s advance %.3f ns%s" $instance $macro $advance \
      [expr {$corner eq "slow" ? ", range $least to $most: [expr {$ok ? "met" : "missed"}]" : ""}]]
    if {!$ok} {
      lappend failures "sram clock $instance"
    }
  }
}
close $clock_report
puts $report [exec cat $out/clock_$corner.txt]
