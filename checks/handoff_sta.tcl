# Plain STA of one hand-off level in one mode and corner, against sign-off

package require json

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set libs $::env(HANDOFF_LIBS)
set spef $::env(HANDOFF_SPEF)
set sdc $::env(HANDOFF_SDC)
set report $::env(HANDOFF_REPORT)
set out $::env(HANDOFF_OUT)
set label "$design $mode $corner"
file mkdir $out

# Worst slack may differ from sign-off's by this much. Sign-off counts each
# port budget from the register nearest the mean clock arrival of its own
# corner, and the hand-off from one register for all three corners, so a
# port path moves by the gap between the two registers' arrivals. That gap
# is at most twice the hand-off register's distance from the mean, 33 ps on
# clk_video of release 1.0's top, where no register lies nearer at all corners.
set tolerance 0.075

set faults 0
proc fail {message} {
  puts "handoff sta: FAIL $::label: $message"
  incr ::faults
}

proc finish {} {
  if {$::faults > 0} {
    puts "handoff sta: $::label fails"
    exit 1
  }
  puts "handoff sta: $::label passes"
  exit 0
}

# No command of the SDC may read or run another file
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set command ""
set number 0
foreach line $lines {
  incr number
  if {$command eq ""} {
    set first $number
  }
  append command $line \n
  if {[string index $line end] eq "\\" || ![info complete $command]} continue
  if {![regexp {^\s*#} $command] &&
      [regexp {(^|[[;])\s*(source|read_sdc|include|open|exec|load|read_\w+|sta::include_file)\M} $command \
         -> before name]} {
    fail "$sdc line $first runs $name: [string trim [lindex [split $command \n] 0]]"
  }
  set command ""
}

# Sign-off's figures of this mode and corner
if {[catch {
  set file [open $report]
  set figures [dict get [json::json2dict [read $file]] figures]
  close $file
} message]} {
  fail "cannot read the figures of $report: $message"
  finish
}
foreach side {setup hold} {
  set key ${side}_slack_${mode}_${corner}_ns
  if {[dict exists $figures $key] && [string is double -strict [dict get $figures $key]]} {
    set signoff($side) [dict get $figures $key]
  } else {
    fail "$report has no figure $key"
  }
}

# Design, views and parasitics
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
# A metal revision links the module of its level (HANDOFF_TOP)
link_design [expr {[info exists ::env(HANDOFF_TOP)] ? $::env(HANDOFF_TOP) : $design}]
read_spef $spef
report_parasitic_annotation -report_unannotated > $out/parasitics.rpt

# While the SDC is read, the SDC alone may be opened and nothing may be
# sourced or run. Every warning counts as a fault, because the timer leaves
# out a constraint that it warns of.
rename open open_file
proc open {name args} {
  if {[file normalize $name] ne [file normalize $::sdc]} {
    error "the SDC opens $name"
  }
  open_file $name {*}$args
}
set blocked {source exec load read_liberty read_verilog read_spef read_sdf}
foreach name $blocked {
  rename $name blocked_$name
  proc $name {args} [format {error "the SDC runs %s [join $args]"} $name]
}
rename ::sta::sta_warn ::sta::plain_sta_warn
proc ::sta::sta_warn {id message} {
  ::fail "warning $id while reading the SDC: $message"
  ::sta::plain_sta_warn $id $message
}

set read_failed [catch {read_sdc $sdc} message]

rename ::sta::sta_warn {}
rename ::sta::plain_sta_warn ::sta::sta_warn
foreach name $blocked {
  rename $name {}
  rename blocked_$name $name
}
rename open {}
rename open_file open
if {$read_failed} {
  fail "reading $sdc: $message"
  finish
}

# Analysis as at sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Unconstrained endpoints, ports without delays and unclocked registers.
# Every line of the report must be a count or one of the objects counted.
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
  -generated_clocks -loops > $out/check_setup.rpt
set file [open $out/check_setup.rpt]
set text [read $file]
close $file
set kind ""
set counts {}
set tied_clock_pins 0
set objects {}
foreach line [split $text \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count kind]} {
    dict set counts $kind $count
    dict set objects $kind {}
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend objects $kind $name
  } else {
    fail "unread line of $out/check_setup.rpt: $line"
  }
}
dict for {kind count} $counts {
  set names [dict get $objects $kind]
  if {[llength $names] != $count} {
    fail "check_setup counts $count $kind but lists [llength $names]"
  }
  foreach name $names {
    # The reset pins have no input delay, because they are asynchronous,
    # and a maximum delay from the port times their paths.
    if {[regexp {^(input|output) ports? missing set_(input|output)_delay$} $kind -> direction]} {
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      if {[llength [find_timing_paths $side [get_ports $name] -path_delay max]] > 0} {
        puts "handoff sta: $label: $name has no port delay, and an exception times its paths"
        continue
      }
    }
    # A clock pin tied to a tie cell is a spare flip-flop's, which no
    # clock reaches on purpose
    if {$kind eq "unclocked register/latch pins"} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] == 1 &&
          [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        incr tied_clock_pins
        continue
      }
    }
    fail "check_setup: $kind: $name"
  }
}
puts "handoff sta: $label: $tied_clock_pins clock pins tied off (spare flip-flops)"

# Worst slack against sign-off's
set table [open $out/slack.tsv w]
foreach {side delay} {setup max hold min} {
  report_worst_slack -$delay -digits 6 > $out/$side.rpt
  set file [open $out/$side.rpt]
  set text [string trim [read $file]]
  close $file
  if {![regexp {^worst slack (max|min) (-?[0-9]+\.[0-9]+)$} $text -> found plain] || $found ne $delay} {
    fail "cannot read the worst $side slack from $out/$side.rpt: $text"
    continue
  }
  if {![info exists signoff($side)]} continue
  set difference [expr {$plain - $signoff($side)}]
  puts $table [format "%s\t%s\t%s\t%s\t%.6f\t%.6f\t%+.6f" $design $mode $corner $side \
    $signoff($side) $plain $difference]
  puts [format "handoff sta: %s: %s sign-off %.6f plain %.6f difference %+.6f" $label $side \
    $signoff($side) $plain $difference]
  if {abs($difference) > $tolerance} {
    fail [format "worst %s slack %.6f ns differs from sign-off's %.6f ns by more than %.3f ns" \
      $side $plain $signoff($side) $tolerance]
  }
}
close $table
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4 > $out/paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4 >> $out/paths.rpt

finish
