# Holds a placed level to its floorplan and scan targets

source $::env(FLOW_SETUP)
source flow/lib/scan.tcl

read_views slow
read_db $build/$::env(FLOW_STAGE).odb

set block [ord::get_db_block]
set failures 0
set placed [expr {![string match floorplan* $::env(FLOW_STAGE)]}]
proc verdict {name ok detail} {
  if {$ok} {
    puts "CHECK PASS $name: $detail"
  } else {
    puts "CHECK FAIL $name: $detail"
    incr ::failures
  }
}
proc um {value} {
  ord::dbu_to_microns $value
}

# Checks that need placed cells or stitched chains are reported as skipped
# on a floorplan
proc skipped {name} {
  if {$::placed} {
    return 0
  }
  puts "CHECK SKIP $name: the floorplan stage has no placed logic or scan chains"
  return 1
}

# Outline and utilization
set core [$block getCoreArea]
set ratio [expr {double([$core dy]) / [$core dx]}]
verdict outline [expr {abs($ratio - $aspect_ratio) <= 0.1 * $aspect_ratio}] \
  "core [format %.2f [um [$core dx]]] x [format %.2f [um [$core dy]]] um, height to width [format %.2f $ratio]"
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
lassign $utilization_range low high
if {![skipped utilization]} {
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    "[format %.1f [expr {100 * $utilization}]]% of the core, allowed $low to $high"
}

# Macros: orientation and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == $macro_count}] "[llength $macros] of $macro_count"
foreach inst $macros {
  verdict "orientation [$inst getName]" [expr {[$inst getOrient] in $macro_orientations}] [$inst getOrient]
}
foreach unit $macro_pairs {
  set pair {}
  foreach inst $macros {
    if {[string match "$unit.*" [$inst getName]]} {
      lappend pair [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [$inst getOrient]]
    }
  }
  lassign [lsort -integer -index 0 $pair] lower upper
  set channel [expr {[llength $pair] == 2 ? [um [expr {[lindex $upper 0] - [lindex $lower 1]}]] : 0}]
  verdict "pair $unit" [expr {[llength $pair] == 2 && [lindex $lower 2] eq "MX" && [lindex $upper 2] eq "R0" &&
    abs($channel - $sram_channel) < 5}] \
    "[llength $pair] SRAMs, pins facing a channel of [format %.2f $channel] um"
}

# Channels between macros side by side, measured from their placed outlines
if {[info exists max_channel]} {
  set row [lsort -integer -index 0 [lmap inst $macros {
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax] [$inst getName]
  }]]
  set widest 0.0
  set gaps {}
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lassign $west -> west_x1 west_y0 west_y1 west_name
    lassign $east east_x0 -> east_y0 east_y1 east_name
    if {$east_y0 >= $west_y1 || $west_y0 >= $east_y1} continue
    set gap [um [expr {$east_x0 - $west_x1}]]
    lappend gaps "$west_name-$east_name [format %.2f $gap]"
    set widest [expr {max($widest, $gap)}]
  }
  verdict channels [expr {[llength $gaps] == [llength $macros] - 1 && $widest <= $max_channel}] \
    "[llength $gaps] channels, widest [format %.2f $widest] um, allowed $max_channel um: $gaps"
}

set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
verdict keep_out [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# Pin sides
set die [$block getDieArea]
set wrong {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {SIGNAL CLOCK}} continue
  set name [$port getName]
  set expected ""
  foreach rule $pin_sides {
    lassign $rule region patterns
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $region
      }
    }
  }
  lassign [split $expected :] side span
  set pin [lindex [$port getBPins] 0]
  if {$pin eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [$pin getBBox]
  set actual [dict get {1 left 2 right 3 bottom 4 top 0 inside} [expr {
    [$box xMin] <= [$die xMin] ? 1 : [$box xMax] >= [$die xMax] ? 2 :
    [$box yMin] <= [$die yMin] ? 3 : [$box yMax] >= [$die yMax] ? 4 : 0}]]
  set along [expr {$side in {top bottom} ? [um [$box xCenter]] : [um [$box yCenter]]}]
  set inside 1
  if {$span ne "*"} {
    lassign [split $span -] from to
    set inside [expr {$along >= $from && $along <= $to}]
  }
  if {$actual ne $side || !$inside} {
    lappend wrong "$name on $actual at [format %.1f $along]"
  }
}
verdict pin_sides [expr {[llength $wrong] == 0}] \
  "[llength $wrong] misplaced [lrange $wrong 0 9]"

# Routing layers: pins and supply straps stay at or below the top layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$port getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {![$box isVia] && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] strap on [$layer getName]"
      }
    }
  }
}
set high [lsort -unique $high]
verdict routing_layers [expr {[llength $high] == 0 && [lindex [split $signal_layers -] 1] eq $top_layer}] \
  "signals on $signal_layers, top layer $top_layer, [llength $high] shapes above it [lrange $high 0 4]"

# Scan chains: walk each from its input port to its output port, through
# the buffers that repair puts on long scan nets
proc scan_next {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found [list port [$port getName] $inverted]
      }
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[[$pin getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[$pin isInputSignal] && [regexp {^sg13g2_buf_} $master]} {
        lappend nets [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[$pin isInputSignal] && [regexp {^sg13g2_inv_} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

set on_chain {}
foreach chain [expr {[skipped "scan chains"] ? {} : $scan_chains}] {
  lassign $chain in_port out_port clock_port
  set net [[$block findBTerm $in_port] getNet]
  set count 0
  set clocks {}
  set last ""
  set ends 0
  set broken ""
  while {$net ne "NULL" && $broken eq ""} {
    set next [scan_next $net]
    set flops [lsearch -all -inline -index 0 $next flop]
    if {[lsearch -exact $next [list port $out_port 0]] >= 0} {
      set ends 1
    }
    if {[lsearch -index 2 $flops 1] >= 0} {
      set broken "inverted after [expr {$last eq "" ? $in_port : [$last getName]}]"
      break
    }
    if {[llength $flops] == 0} break
    if {[llength $flops] > 1} {
      set broken "fork after [expr {$last eq "" ? $in_port : [$last getName]}]"
      break
    }
    set inst [lindex $flops 0 1]
    if {[dict exists $on_chain [$inst getName]]} {
      set broken "loop at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] 1
    incr count
    dict set clocks [scan_clock_port [$inst findITerm CLK]] 1
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  set safe 1
  foreach pattern $sync_first_stages {
    if {$last ne "" && [string match $pattern [$last getName]]} {
      set safe 0
    }
  }
  verdict "chain $in_port" [expr {$ends && $safe && $broken eq "" && [dict keys $clocks] eq [list $clock_port]}] \
    "$count flops, clocks [dict keys $clocks], reaches $out_port $ends, safe end $safe $broken"
}
set flops [llength [scan_flops]]
set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$placed} {
  verdict scan_cover [expr {$plain == 0 && [dict size $on_chain] == $flops}] \
    "[dict size $on_chain] of $flops scan flops on chains, $plain flops without scan"
} else {
  verdict scan_swap [expr {$plain == 0}] "$flops scan flops, $plain flops without scan"
}

# Scan enable: a buffer tree within the kit's fanout limit reaches every
# scan flop and clock gate
set nets [list [[$block findBTerm $scan_enable] getNet]]
set widest 0
set reached 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set loads 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    incr loads
    set inst [$pin getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
    } elseif {[[$pin getMTerm] getName] eq "SCE"} {
      incr reached
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set enables 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[$inst findITerm SCE] ne "NULL"} {
    incr enables
  }
}
if {![skipped scan_enable_tree]} {
  verdict scan_enable_tree [expr {$widest <= 8 && $reached == $enables}] \
    "$scan_enable reaches $reached of $enables scan enables, at most $widest loads a net"
}

# Areas that hold only repeaters (buffers and inverters)
set intruders {}
foreach area $repeater_areas {
  lassign [lmap value $area {ord::microns_to_dbu $value}] x0 y0 x1 y1
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(buf|inv|fill|decap)} [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders [$inst getName]
    }
  }
}
if {![skipped repeater_areas]} {
  verdict repeater_areas [expr {[llength $intruders] == 0}] \
    "[llength $intruders] logic cells in [llength $repeater_areas] repeater areas [lrange $intruders 0 4]"
}

if {$failures > 0} {
  error "$failures floorplan checks failed"
}
puts "CHECK all passed"
