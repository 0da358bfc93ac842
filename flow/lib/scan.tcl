# Scan insertion by database edits

set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# The new flop keeps the name, place and nets of the old one, so registers
# still pair by name with the RTL.
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $old_master]} continue
    set master [$db findMaster [dict get $::scan_twins $old_master]]
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    incr swapped
  }
  puts "FLOW: $swapped flops swapped for scan flops"
  return $swapped
}

# Walk back from a clock pin through buffers, inverters and clock gates to
# the clock port.
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Spare flops (spare_*) stay off the chains, their inputs tied low
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] in [dict values $::scan_twins]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Serpentine through vertical strips, west to east, north in one strip and
# south in the next. An even count of strips ends the chain on the side
# where it began. A strip width of sqrt(3 * area / flops) balances the hops
# across a strip against the runs along it.
proc scan_order {flops} {
  set keyed {}
  set xs {}
  set ys {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend keyed [list [$box xCenter] [$box yCenter] [$inst getName] $inst]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set west [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $west)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strip [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
  set strips [expr {max(2, 2 * round($width / $strip / 2))}]
  set ranked {}
  foreach entry $keyed {
    lassign $entry x y name inst
    set index [expr {min($strips - 1, int(($x - $west) * $strips / $width))}]
    if {$index % 2 == 1} {
      set y [expr {-$y}]
    }
    lappend ranked [list $index $y $name $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $ranked]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc scan_output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Buffers and tie cells that drove a net which now has no load
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      } elseif {[$pin isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|tiehi|tielo)} $master]} {
      return
    }
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# The chain ends on its output port. Whatever drove that port (a constant in
# the RTL's placeholder) is taken off.
proc scan_stitch {in_port out_port flops} {
  set block [ord::get_db_block]
  set previous [port_net $in_port]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [scan_output_net $inst]
  }
  set port [$block findBTerm $out_port]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL" && $old ne $previous} {
    remove_dead_drivers $old
  }
  puts "FLOW: chain $in_port to $out_port holds [llength $flops] flops"
}

# A chain must not end on the first stage of a synchronizer, because that
# flop would then drive a port outside its synchronizer. The last such flop
# changes places with the nearest ordinary flop before it.
proc scan_safe_end {flops patterns} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [[lindex $flops $index] getName]
    set first_stage 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} break
  }
  if {$index < 0} {
    error "every flop of the chain is a synchronizer's first stage"
  }
  if {$index != $last} {
    set flop [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $flop
  }
  return $flops
}
