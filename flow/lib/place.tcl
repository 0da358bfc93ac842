# Global placement stage, sourced after a level's setup

source flow/lib/scan.tcl
source flow/lib/buffer_tree.tcl

# Cells that repair adds belong to no group, and legalization would push
# them out of every region. Each joins the region it was put in.
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  if {[llength $boxes] == 0} {
    return
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "FLOW: $joined new cells joined the region they lie in"
}

# Ports held by case analysis in functional mode (scan_in, scan_en,
# test_mode) still switch in scan shift, and buffer_ports leaves them out.
# Their buffers are kept, because setup repair sees no use for them.
proc buffer_held_inputs {} {
  foreach sta_port [all_inputs -no_clocks] {
    set port [sta::sta_to_db_port $sta_port]
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $sta_port] \
        -buffer_name port_buffer -net_name port_buffer]
    }
  }
}

# An SRAM input whose driver stands away from the channel gets a repeater in
# the channel, beside the pins it drives. Otherwise the wire crosses the
# SRAM on Metal5 and TopMetal1, and after routing its slew broke the
# SRAM's tighter limits at the fast and typical corners (0.38 and 0.48 ns
# on A_ADDR), which placement's estimate did not foresee.
proc buffer_macro_inputs {master reach} {
  set done {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] in $done} continue
      lappend done [$net getName]
      set driver ""
      set pins {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        } elseif {[[[$other getInst] getMaster] getName] eq $master} {
          lappend pins $other
        }
      }
      if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      set xs [lmap pin $pins {[$pin getBBox] xCenter}]
      set ys [lmap pin $pins {[$pin getBBox] yCenter}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set box [$driver getBBox]
      if {abs([$box xCenter] - $x) + abs([$box yCenter] - $y) < [ord::microns_to_dbu $reach]} continue
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap pin $pins {sta::db_to_sta_pin $pin}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_input -net_name sram_input
      incr count
    }
  }
  puts "FLOW: $count repeaters beside SRAM inputs"
}

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cells first, then pins where their cells went, then cells again. Pins
# taken from a view stay where the view put them.
if {$pin_view eq ""} {
  global_placement -skip_io -density $place_density
  constrain_pins $pin_sides
  place_pins -hor_layers Metal3 -ver_layers $pin_layers
}
global_placement {*}$place_options -density $place_density

set chained 0
foreach chain $scan_chains {
  lassign $chain in_port out_port clock_port
  set flops {}
  foreach inst [scan_flops] {
    if {[scan_clock_port [$inst findITerm CLK]] eq $clock_port} {
      lappend flops $inst
    }
  }
  set flops [scan_safe_end [scan_order $flops] $sync_first_stages]
  scan_stitch $in_port $out_port $flops
  incr chained [llength $flops]
}
if {$chained != [llength [scan_flops]]} {
  error "[expr {[llength [scan_flops]] - $chained}] scan flops are on no chain"
}

# Spare groups go in after the chains are stitched and before any repair
if {[info exists spare_bands]} {
  source flow/lib/spares.tcl
  add_spare_groups [lmap band $spare_bands {macro_band {*}$band $macro_halo}] \
    $spare_columns $spare_rows $macro_halo
}

# Every port that switches gets a buffer of its own
buffer_ports
buffer_held_inputs
if {[info exists macro_input_reach]} {
  buffer_macro_inputs $sram $macro_input_reach
}

build_reset_trees 8
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin \
  -max_wire_length $max_wire_length
repair_timing -setup -skip_pin_swap
join_regions
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_macros $macro_orientations
check_supplies
check_unconstrained

report_clock_slack $build/place_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/place_paths.txt
report_design_area > $build/place_area.txt
save_stage place
