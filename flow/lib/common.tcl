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

# The platform's wire settings also write each cut layer's resistance into
# the database, a tenth of the technology LEF's, and extraction reads it from
# there. Sign-off extracts with the LEF's values, so they are put back.
proc set_parasitics {} {
  set cuts {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      dict set cuts $layer [$layer getResistance]
    }
  }
  source $::platform/setRC.tcl
  dict for {layer resistance} $cuts {
    $layer setResistance $resistance
  }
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
# nothing (unused address and data bits), which are no endpoints of ours,
# and it lists the spare flops as unclocked.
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
    # Spare flops have their clock pins tied low on purpose
    if {[string match spare_*/CLK $name]} continue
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

# Sign-off's parasitics: one extraction, its capacitance scaled for each
# corner as sign-off scales it, read per corner
set capacitance_scale {slow 1.12 fast 0.88}
proc read_corner_parasitics {spef} {
  dict for {corner factor} $::capacitance_scale {
    set scaled [file rootname $spef]_$corner.spef
    exec python3 flow/lib/spef_corner.py $spef $factor $scaled
    read_spef -corner $corner $scaled
  }
}

# Wires, pins, cells and places of every net, to find the nets an ECO
# touched, resized cells among them
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$iterm getName] [[$inst getMaster] getName] {*}[$inst getLocation]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Routes again the nets whose pins changed or moved since the shapes were
# taken, in an incremental global route that the caller started
proc route_touched_nets {before drc_report} {
  set after [net_shapes]
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "FLOW: $touched nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

# Sign-off limits the slew at clock pins at the typical corner, where it is
# about 0.8 of the slow corner's. Each clock buffer whose sinks see more
# than the limit at the slow corner moves up a size.
proc upsize_clock_buffers {limit} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_slews -scene slow $pin}
    set worst 0
    foreach {-> value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
      set worst [expr {max($worst, $value)}]
    }
    if {$worst <= $limit} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [$driver instance]] [get_property [$driver instance] ref_name]
    }
  }
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set upsized 0
  dict for {name master} $drivers {
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      puts "FLOW: clock driver $name ($master) cannot be upsized"
      continue
    }
    replace_cell [get_cells $name] [lindex $sizes [expr {$index + 1}]]
    incr upsized
  }
  puts "FLOW: [dict size $drivers] clock drivers over [expr {$limit * 1000}] ps at the slow corner, $upsized upsized"
}
