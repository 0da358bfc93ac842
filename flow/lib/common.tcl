# Procedures shared by the stages of both levels

set platform $::env(FLOW_PLATFORM)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

proc read_views {corner} {
  foreach lef $::lefs {
    read_lef $lef
  }
  foreach lib $::libs($corner) {
    read_liberty $lib
  }
}

# Every query of the SDC must find something, so a renamed register or port
# stops the stage instead of leaving a path untimed.
proc read_constraints {file} {
  set ::sdc_misses {}
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::sdc_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::sdc_plain_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::sdc_misses "QUERY $args"
      }
      return $found
    }]
  }
  try {
    read_sdc $file
  } finally {
    foreach query $queries {
      rename ::$query {}
      rename ::sdc_plain_$query ::$query
    }
  }
  foreach miss $::sdc_misses {
    puts "FLOW: constraint matches nothing: $miss"
  }
  if {[llength $::sdc_misses] > 0} {
    error "[llength $::sdc_misses] constraints in $file match nothing"
  }
}

# Several corners in one session, for repair after the clock tree
proc load_stage_corners {stage corners} {
  define_corners {*}$corners
  foreach lef $::lefs {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib $::libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::build/$stage.odb
  read_constraints $::sdc
  set_parasitics
  set_dont_use $::dont_use
}

proc set_parasitics {} {
  source $::platform/setRC.tcl
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

proc load_stage {stage} {
  read_views slow
  read_db $::build/$stage.odb
  read_constraints $::sdc
  set_parasitics
  set_dont_use $::dont_use
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
  write_verilog $::build/$stage.v
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "FLOW: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Macros must lie inside the core, on the placement grid, apart from each
# other and in one of the orientations that keep their supply pins upright.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set bad 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "FLOW: macro $name is not fixed"
      incr bad
    }
    if {[$inst getOrient] ni $orientations} {
      puts "FLOW: macro $name has orientation [$inst getOrient]"
      incr bad
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FLOW: macro $name lies outside the core"
      incr bad
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      puts "FLOW: macro $name is off the site grid"
      incr bad
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "FLOW: macros $name and $other overlap"
        incr bad
      }
    }
    lappend boxes $name $corners
  }
  if {$bad > 0} {
    error "$bad macro placement faults"
  }
}

# check_setup answers 1 when it finds nothing to warn of. Once port delays
# count from a register's clock pin, it also lists input ports that drive
# nothing (unused address and data bits), which are no endpoints of ours.
proc check_unconstrained {} {
  with_output_to_variable text {set clean [check_setup -verbose -unconstrained_endpoints -no_clock]}
  puts $text
  if {$clean} {
    return
  }
  set block [ord::get_db_block]
  set faults 0
  foreach line [split $text \n] {
    set name [string trim $line]
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" &&
        ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} continue
    if {[regexp {^Warning: There (are|is) \d+} $line] || $name eq ""} continue
    puts "FLOW: unconstrained: $name"
    incr faults
  }
  if {$faults > 0} {
    error "unconstrained or unclocked endpoints"
  }
}

proc report_clock_slack {file} {
  set out [open $file w]
  puts $out [format "%-12s %10s %10s %8s" clock wns_ns tns_ns failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_group $name -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      set worst none
    } else {
      set worst [format %.3f $worst]
    }
    puts $out [format "%-12s %10s %10.3f %8d" $name $worst $total $failing]
  }
  close $out
}

proc group_slack {group delay scene} {
  set ends [find_timing_paths -path_group $group -path_delay $delay -scenes $scene \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    return [list none 0.0 0]
  }
  return [list [format %.3f $worst] $total $failing]
}

# Setup and hold of each clock, and recovery and removal of the resets, at
# each corner of the session
proc report_corner_slack {file corners} {
  set out [open $file w]
  puts $out [format "%-6s %-12s %9s %9s %6s %9s %9s %6s" corner group setup tns fail hold tns fail]
  foreach corner $corners {
    foreach group [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
      lassign [group_slack $group max $corner] setup setup_total setup_failing
      lassign [group_slack $group min $corner] hold hold_total hold_failing
      puts $out [format "%-6s %-12s %9s %9.3f %6d %9s %9.3f %6d" $corner $group \
        $setup $setup_total $setup_failing $hold $hold_total $hold_failing]
    }
  }
  close $out
}

# Pin sides by rule: each rule is a region of set_io_pin_constraint and the
# port patterns that go there. The first rule that matches a port wins.
proc constrain_pins {rules} {
  set groups {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ni {SIGNAL CLOCK}} continue
    set region ""
    foreach rule $rules {
      lassign $rule where patterns
      foreach pattern $patterns {
        if {$region eq "" && [string match $pattern $name]} {
          set region $where
        }
      }
    }
    if {$region eq ""} {
      error "no side for port $name"
    }
    dict lappend groups $region $name
  }
  dict for {region names} $groups {
    set_io_pin_constraint -pin_names $names -region $region
  }
}

# Pins from a pins-and-outline view (a DEF written by flow/lib/pin_view.py):
# each signal port gets the view's shape and layer, fixed, so that a new
# revision keeps the pins and their order of the release that wrote the
# view. The supply pins come from the power grid. Every signal port must be
# in the view and every pin of the view must be a port.
proc place_pins_from_view {view} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < 0} {
    error "pin view $view: no PINS section"
  }
  set placed {}
  foreach record [split [string range $text $start $end] ";"] {
    set record [string trim $record]
    if {![regexp {^(?:PINS \d+\s+)?- (\S+) \+ NET \S+(.*)$} $record -> name rest]} {
      if {$record ne "" && ![regexp {^PINS \d+$} $record]} {
        error "pin view $view: cannot read '$record'"
      }
      continue
    }
    if {[string match "*+ SPECIAL*" $rest]} continue
    set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $rest]
    if {[llength $shapes] != 6} {
      error "pin view $view: $name has not exactly one shape"
    }
    if {![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) N$} $rest -> x y]} {
      error "pin view $view: $name has no location with orientation N"
    }
    lassign $shapes -> layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin view $view: $name is not a port of [$block getName]"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "pin view $view: no layer $layer_name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus FIRM
    dict set placed $name 1
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
      error "pin view $view: port [$bterm getName] is missing"
    }
  }
  puts "FLOW: [dict size $placed] pins from $view"
}
