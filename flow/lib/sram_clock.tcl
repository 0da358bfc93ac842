# Early clock branch of the SRAMs

# The tree builder would balance the SRAMs with the flops, so their clock
# pins leave the clock net before the tree is built.
proc detach_sram_clocks {sram} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set pin [$inst findITerm A_CLK]
    $pin disconnect
    lappend pins $pin
  }
  return $pins
}

proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Clock nets of the tree with the arrival at their drivers: {net arrival x y}
proc tree_taps {corner} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    if {[string match sram_clock* [$inst getName]]} continue
    set output [$inst findITerm X]
    set sta_pin [sta::db_to_sta_pin $output]
    if {![sta::is_clock $sta_pin]} continue
    set box [$output getBBox]
    lappend taps [list [$output getNet] [rise_arrival $sta_pin $corner] [$box xCenter] [$box yCenter]]
  }
  if {[llength $taps] == 0} {
    error "no tree net to take the SRAM branch from"
  }
  return $taps
}

proc nearest_tap {taps wanted} {
  set best ""
  foreach tap $taps {
    set error [expr {abs([lindex $tap 1] - $wanted)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $tap]
    }
  }
  return [lindex $best 1]
}

# Each SRAM gets two buffers of its own: one beside a tree net's driver, so
# the tree sees a single small load, and one beside the clock pin at the end
# of the long wire. The tree net is the one whose arrival, plus the branch,
# comes nearest the flops' mean less the advance. The branch is priced at
# 0.35 ns and 0.4 ps a micron at first, and each SRAM moves once more to the
# tree net that makes up the error measured.
proc attach_sram_clocks {pins advance corner} {
  set block [ord::get_db_block]
  set target [expr {[mean_clock_arrival clk_core $corner] - $advance}]
  set taps [tree_taps $corner]
  set index 0
  set feeds {}
  foreach pin $pins {
    set box [$pin getBBox]
    set best ""
    foreach tap $taps {
      lassign $tap net arrival x y
      set length [ord::dbu_to_microns [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]]
      set error [expr {abs($arrival + 0.35 + 0.0004 * $length - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $tap]
      }
    }
    lassign [lindex $best 1] net arrival x y
    set wire [odb::dbNet_create $block sram_clock_wire_$index]
    set branch [odb::dbNet_create $block sram_clock_$index]
    $wire setSigType CLOCK
    $branch setSigType CLOCK
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_tap_$index]
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED
    [$feed findITerm A] connect $net
    [$feed findITerm X] connect $wire
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] sram_clock_buffer_$index]
    $driver setLocation [$box xCenter] [$box yCenter]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $wire
    [$driver findITerm X] connect $branch
    $pin connect $branch
    lappend feeds $feed
    incr index
  }
  detailed_placement
  estimate_parasitics -placement

  set target [expr {[mean_clock_arrival clk_core $corner] - $advance}]
  set taps [tree_taps $corner]
  foreach pin $pins feed $feeds {
    set input [$feed findITerm A]
    set arrival [rise_arrival [sta::db_to_sta_pin $pin] $corner]
    set tap_arrival [rise_arrival [sta::db_to_sta_pin $input] $corner]
    lassign [nearest_tap $taps [expr {$tap_arrival + $target - $arrival}]] net
    $input disconnect
    $input connect $net
    puts "FLOW: [[$pin getInst] getName] clock from [$net getName]"
  }
  estimate_parasitics -placement
}

# The advance reached at each corner, and the buffers that hold repair put
# in front of the SRAMs' inputs
proc report_sram_clocks {pins corners file} {
  set out [open $file a]
  foreach corner $corners {
    set mean [mean_clock_arrival clk_core $corner]
    puts $out "SRAM clock at $corner: flops' mean arrival [format %.3f $mean] ns"
    foreach pin $pins {
      set arrival [rise_arrival [sta::db_to_sta_pin $pin] $corner]
      puts $out [format "  %-40s arrival %.3f ns, advance %.3f ns" \
        [[$pin getInst] getName] $arrival [expr {$mean - $arrival}]]
    }
  }
  set holds 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK"} continue
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![string match hold* [$driver getName]]} break
        incr holds
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  puts $out "SRAM inputs: $holds hold buffers"
  close $out
}
