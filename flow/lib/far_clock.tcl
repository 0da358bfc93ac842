# Clock branches of small register groups far from the rest of their clock

source flow/lib/regions.tcl

# The tree builder would root the clock between the group and the main
# cluster, and reach one of them over a single long wire, whose delay the
# flow's estimate and sign-off's extraction read up to 0.2 ns apart. The
# group's clock pins leave the clock net before the tree is built.
proc detach_far_clocks {groups} {
  set detached {}
  foreach {clock pattern} $groups {
    set pins {}
    foreach inst [get_cells $pattern] {
      set iterm [[sta::sta_to_db_inst $inst] findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set clocks [get_property [get_pins [get_full_name $inst]/CLK] clocks]
      if {[lsearch -exact [lmap found $clocks {get_name $found}] $clock] < 0} continue
      lappend pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
    if {[llength $pins] == 0} {
      error "no clocked register matches $pattern"
    }
    lappend detached $clock $pins
  }
  return $detached
}

proc clock_rise_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Outputs of the clock's tree buffers: {net arrival x y}
proc clock_taps {clock corner} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "clkbuf_*_$clock" [$inst getName]]} continue
    set output [$inst findITerm X]
    set box [$output getBBox]
    lappend taps [list [$output getNet] [clock_rise_arrival [sta::db_to_sta_pin $output] $clock $corner] \
      [$box xCenter] [$box yCenter]]
  }
  if {[llength $taps] == 0} {
    error "no tree of $clock to take a far branch from"
  }
  return $taps
}

# Each group gets a trunk of buffers, one every far_clock_spacing along the
# band, from the tree net whose arrival plus the trunk's comes nearest the
# clock's mean, and one buffer beside the group for its pins. The trunk is
# priced at far_clock_stage ns a buffer at first, and the group moves once
# more to the tree net that makes up the error measured.
proc attach_far_clocks {detached corner} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::far_clock_buffer]
  set spacing [ord::microns_to_dbu $::far_clock_spacing]
  set index 0
  set trunks {}
  foreach {clock pins} $detached {
    set x 0
    set y 0
    foreach entry $pins {
      set box [[lindex $entry 0] getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    set target [mean_clock_arrival $clock $corner]
    set best ""
    foreach tap [clock_taps $clock $corner] {
      lassign $tap net arrival tap_x tap_y
      set stages [expr {1 + (abs($tap_x - $x) + abs($tap_y - $y)) / $spacing}]
      set error [expr {abs($arrival + $stages * $::far_clock_stage - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $tap $stages]
      }
    }
    lassign [lindex $best 1] net arrival tap_x tap_y
    set stages [lindex $best 2]

    # Buffers from the tap along x, then along y, to the group
    set driver_net $net
    set first ""
    for {set stage 0} {$stage <= $stages} {incr stage} {
      set along [expr {min($stage * $spacing, abs($tap_x - $x))}]
      set rest [expr {$stage * $spacing - $along}]
      set buffer_x [expr {$tap_x + ($x > $tap_x ? $along : -$along)}]
      set buffer_y [expr {$stage == $stages ? $y : $tap_y + ($y > $tap_y ? min($rest, abs($y - $tap_y)) : -min($rest, abs($y - $tap_y)))}]
      if {$stage == $stages} {
        set buffer_x $x
      }
      set buffer [odb::dbInst_create $block $master far_clock_${index}_$stage]
      $buffer setLocation $buffer_x $buffer_y
      $buffer setPlacementStatus PLACED
      join_region $buffer
      set output [odb::dbNet_create $block far_clock_net_${index}_$stage]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm X] connect $output
      if {$first eq ""} {
        set first $buffer
      }
      set driver_net $output
    }
    foreach entry $pins {
      [lindex $entry 0] connect $driver_net
    }
    lappend trunks $clock $first [lindex $pins 0 0]
    puts "FLOW: [llength $pins] registers of $clock on a trunk of [expr {$stages + 1}] buffers from [$net getName]"
    incr index
  }
  detailed_placement
  estimate_parasitics -placement

  foreach {clock first pin} $trunks {
    set target [mean_clock_arrival $clock $corner]
    set input [$first findITerm A]
    set arrival [clock_rise_arrival [sta::db_to_sta_pin $pin] $clock $corner]
    set tap_arrival [clock_rise_arrival [sta::db_to_sta_pin $input] $clock $corner]
    set wanted [expr {$tap_arrival + $target - $arrival}]
    # Only taps within one trunk spacing of the trunk's first buffer: a tap
    # chosen by arrival alone may lie across the die and add a long wire
    # that the placement estimate reads far too fast.
    set first_box [$input getBBox]
    set best ""
    foreach tap [clock_taps $clock $corner] {
      lassign $tap net tap_arrival_here tap_x tap_y
      if {abs($tap_x - [$first_box xCenter]) + abs($tap_y - [$first_box yCenter]) > $spacing} continue
      set error [expr {abs([lindex $tap 1] - $wanted)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error [lindex $tap 0]]
      }
    }
    if {$best eq ""} {
      error "no tree net of $clock within [ord::dbu_to_microns $spacing] um of [$first getName]"
    }
    $input disconnect
    $input connect [lindex $best 1]
    puts "FLOW: far group of $clock at [format %.3f $arrival] ns against a mean of [format %.3f $target], trunk moved to [[lindex $best 1] getName]"
  }
  estimate_parasitics -placement
}

proc report_far_clocks {detached corners file} {
  set out [open $file a]
  foreach corner $corners {
    foreach {clock pins} $detached {
      set mean [mean_clock_arrival $clock $corner]
      foreach entry $pins {
        set pin [lindex $entry 0]
        set arrival [clock_rise_arrival [sta::db_to_sta_pin $pin] $clock $corner]
        puts $out [format "far clock at %s: %-50s %.3f ns, mean %.3f ns" $corner \
          [[$pin getInst] getName] $arrival $mean]
      }
    }
  }
  close $out
}
