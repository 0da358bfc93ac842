# Kit-update ECO stages, sourced after a level's setup, clock and ECO settings

source flow/lib/regions.tcl
set ::clock_tree_built 1

# Views of the updated kit. Its platform folder links every file that the
# update leaves as it was, so the kit's paths map onto it one for one, and
# the top reads the ECO partition's views in place of the frozen ones.
set kit_platform $::env(FLOW_KIT)
set frozen_def $::env(ECO_FROZEN)
set view_map [list $platform/ $kit_platform/]
if {[info exists partition_build]} {
  lappend view_map $partition_build/ $::env(ECO_PARTITION)/
}
set frozen_libs [array get libs]
set lefs [string map $view_map $lefs]
foreach corner [array names libs] {
  set libs($corner) [string map $view_map $libs($corner)]
}
set platform $kit_platform

# Rewrites of the wide AOI cells: input pairs of their products, then any
# single input
set aoi_rewrites {
  sg13g2_a22oi_1 {{A1 A2} {B1 B2}}
  sg13g2_a221oi_1 {{A1 A2} {B1 B2} C1}
}

set file [open $::env(ECO_BANNED)]
set banned [split [string trim [read $file]] \n]
close $file

# Setup repair keeps the logic and its pins unless a level frees the swaps,
# in the first round on estimated wires and later on extracted ones
if {![info exists eco_setup_options]} {
  set eco_setup_options -skip_pin_swap
}
if {![info exists eco_routed_setup_options]} {
  set eco_routed_setup_options $eco_setup_options
}

# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one
set capacitance_scale {slow 1.12 fast 0.88}

proc read_corner_spefs {spef} {
  dict for {corner factor} $::capacitance_scale {
    set scaled [file rootname $spef]_$corner.spef
    exec python3 flow/lib/spef_corner.py $spef $factor $scaled
    read_spef -corner $corner $scaled
  }
}

proc extract_corners {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  read_corner_spefs $::build/$name.spef
}

# The frozen database carries the technology of the kit that built it, so
# the updated kit's wire capacitance, which placement and global routing
# estimate from, is set on its layers. The database is read rather than its
# DEF because it keeps the global route that incremental routing starts from.
proc read_frozen {} {
  read_db [file rootname $::frozen_def].odb
  set file [open $::kit_platform/lef/sg13g2_tech.lef]
  set count 0
  set layer ""
  foreach line [split [read $file] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer [[ord::get_db_tech] findLayer $name]
    } elseif {[regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+(\S+)\s*;} $line -> area]} {
      $layer setCapacitance $area
      incr count
    } elseif {[regexp {^\s*EDGECAPACITANCE\s+(\S+)\s*;} $line -> edge]} {
      $layer setEdgeCapacitance $edge
    }
  }
  close $file
  if {$count == 0} {
    error "no wire capacitance in $::kit_platform/lef/sg13g2_tech.lef"
  }
  puts "FLOW: wire capacitance of $count layers from the updated kit"
}

proc load_views {libraries} {
  define_corners slow fast
  foreach lef $::lefs {
    read_lef $lef
  }
  foreach {corner files} $libraries {
    if {$corner eq "typ"} continue
    foreach lib $files {
      read_liberty -corner $corner $lib
    }
  }
}

proc timing_reports {name} {
  report_corner_slack $::build/${name}_slack.txt {slow fast}
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::build/${name}_paths.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $::build/${name}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/${name}_limits.txt
}

proc count_masters {names} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $names} {
      dict incr counts $master
    }
  }
  return $counts
}

# Pins, cells and places of every net, to find the nets to route again. A
# cell swapped in place counts too, because its pins lie elsewhere.
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$iterm getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Plan: the frozen layout on the updated parasitics, timed with the kit's
# Liberty, which still holds the banned cells. Each banned AOI keeps its
# latest input pair, or its latest single input, on the cell that replaces
# it, and the other inputs go through new gates ahead of it.
proc eco_plan {} {
  load_views $::frozen_libs
  read_frozen
  set_parasitics
  extract_corners plan
  read_constraints $::sdc
  set_propagated_clock [all_clocks]
  timing_reports plan

  set out [open $::build/plan_banned.txt w]
  dict for {master count} [count_masters $::banned] {
    puts $out "$master $count"
  }
  close $out

  set plan [open $::build/plan.tcl w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::banned || ![dict exists $::aoi_rewrites $master]} continue
    set ranked {}
    foreach pair [dict get $::aoi_rewrites $master] {
      set slack 1e9
      foreach pin $pair {
        set value [get_property [get_pins [$inst getName]/$pin] slack_max]
        if {$value ne "" && $value < $slack} {
          set slack $value
        }
      }
      lappend ranked [list $slack $pair]
    }
    set late [lindex [lsort -real -index 0 $ranked] 0 1]
    puts $plan [list [$inst getName] $late]
  }
  close $plan
}

# Each banned cell becomes allowed logic at its place. A delay cell becomes
# a buffer of the same name. A wide AOI becomes the three-input AOI of the
# same name at the same origin, which fits in its outline, and its other
# inputs meet in a new gate beside it.
proc replace_banned {plan_file} {
  set block [ord::get_db_block]
  set plan {}
  set file [open $plan_file]
  foreach line [split [string trim [read $file]] \n] {
    dict set plan [lindex $line 0] [lindex $line 1]
  }
  close $file

  set nand2 [[ord::get_db] findMaster sg13g2_nand2_1]
  set index 0
  set replaced {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::banned} continue
    set name [$inst getName]
    if {[string match sg13g2_dlygate* $master]} {
      if {![$inst swapMaster [[ord::get_db] findMaster $::delay_replacement]]} {
        error "$name: $master can't become $::delay_replacement"
      }
      dict incr replaced $master
      continue
    }
    if {![dict exists $plan $name]} {
      error "$name: no rewrite planned for $master"
    }
    set late [dict get $plan $name]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set others {}
    foreach inputs [dict get $::aoi_rewrites $master] {
      if {$inputs ne $late} {
        lappend others {*}$inputs
      }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    # A single input that arrives last, such as the carry of a chain of
    # a221oi, keeps one level: the cell becomes a nor2 of it and of the
    # products, which three nand2 form beside it.
    if {[llength $late] == 1} {
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nor2_1] $name]
      $gate setOrient $orient
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      set middle [odb::dbNet_create $block eco_aoi_net_$index]
      [$gate findITerm A] connect [dict get $nets $late]
      [$gate findITerm B] connect $middle
      [$gate findITerm Y] connect [dict get $nets Y]
      set products {}
      foreach {first second} [lrange $others 0 3] part {a b} {
        set front [odb::dbInst_create $block $nand2 eco_aoi_${index}_$part]
        set product [odb::dbNet_create $block eco_aoi_net_${index}_$part]
        [$front findITerm A] connect [dict get $nets $first]
        [$front findITerm B] connect [dict get $nets $second]
        [$front findITerm Y] connect $product
        $front setLocation $x $y
        $front setPlacementStatus PLACED
        lappend products $product
      }
      set front [odb::dbInst_create $block $nand2 eco_aoi_$index]
      [$front findITerm A] connect [lindex $products 0]
      [$front findITerm B] connect [lindex $products 1]
      [$front findITerm Y] connect $middle
      $front setLocation $x $y
      $front setPlacementStatus PLACED
      dict incr replaced $master
      incr index
      continue
    }

    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_a21oi_1] $name]
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set middle [odb::dbNet_create $block eco_aoi_net_$index]
    [$gate findITerm A1] connect [dict get $nets [lindex $late 0]]
    [$gate findITerm A2] connect [dict get $nets [lindex $late 1]]
    [$gate findITerm B1] connect $middle
    [$gate findITerm Y] connect [dict get $nets Y]

    if {[llength $others] == 2} {
      set front [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] eco_aoi_$index]
      [$front findITerm A] connect [dict get $nets [lindex $others 0]]
      [$front findITerm B] connect [dict get $nets [lindex $others 1]]
    } else {
      set front [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_a21o_1] eco_aoi_$index]
      [$front findITerm A1] connect [dict get $nets [lindex $others 0]]
      [$front findITerm A2] connect [dict get $nets [lindex $others 1]]
      [$front findITerm B1] connect [dict get $nets [lindex $others 2]]
    }
    [$front findITerm X] connect $middle
    $front setLocation $x $y
    $front setPlacementStatus PLACED
    dict incr replaced $master
    incr index
  }
  global_connect
  puts "FLOW: replaced $replaced"
  return $replaced
}

# The plan chose each rewritten AOI's direct inputs on the frozen timing. On
# the failing paths of the ECO layout, a new gate whose inputs now arrive
# later than the direct pair's trades its pair with them. The function is
# the same either way, since both pairs enter the same sum.
proc swap_late_fronts {} {
  set fronts {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 \
    -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [string match eco_aoi_* [get_full_name $inst]] &&
          [get_property $inst ref_name] in {sg13g2_and2_1 sg13g2_and2_2 sg13g2_a21o_1 sg13g2_a21o_2}} {
        dict set fronts [get_full_name $inst] 1
      }
    }
  }
  set swapped 0
  foreach name [dict keys $fronts] {
    set front [[ord::get_db_block] findInst $name]
    set output [[$front findITerm X] getNet]
    set gate ""
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "B1" &&
          [string match sg13g2_a21oi* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} continue
    set front_pins [expr {[string match *and2* [[$front getMaster] getName]] ? {A B} : {A1 A2}}]
    set front_slack 1e9
    foreach pin $front_pins {
      set front_slack [expr {min($front_slack, [get_property [get_pins $name/$pin] slack_max])}]
    }
    set direct_slack 1e9
    foreach pin {A1 A2} {
      set direct_slack [expr {min($direct_slack, [get_property [get_pins [$gate getName]/$pin] slack_max])}]
    }
    if {$direct_slack - $front_slack < $::front_swap_gain} continue
    set front_nets [lmap pin $front_pins {[$front findITerm $pin] getNet}]
    set direct_nets [lmap pin {A1 A2} {[$gate findITerm $pin] getNet}]
    foreach pin $front_pins net $direct_nets {
      [$front findITerm $pin] disconnect
      [$front findITerm $pin] connect $net
    }
    foreach pin {A1 A2} net $front_nets {
      [$gate findITerm $pin] disconnect
      [$gate findITerm $pin] connect $net
    }
    incr swapped
  }
  puts "FLOW: [dict size $fronts] new gates on failing paths, $swapped traded their inputs with the direct pair"
}

# Registers that still miss setup on extracted wires, or meet it by less
# than the margin, where sizing found no more, take their clock one buffer
# later, if the paths that they launch and the hold of their inputs have
# room for it. Hold repair follows.
proc delay_late_captures {buffer margin} {
  set delayed {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 \
    -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set inst [[$path_end pin] instance]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin eq "" || [get_full_name $inst] in $delayed} continue
    set launched [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
    set room [expr {[llength $launched] ? [sta::time_sta_ui [[lindex $launched 0] slack]] : 1.0}]
    set held [find_timing_paths -path_delay min -to [$path_end pin] -group_path_count 1]
    set hold [expr {[llength $held] ? [sta::time_sta_ui [[lindex $held 0] slack]] : 1.0}]
    if {$room < 0.25 + $margin - $slack || $hold < $margin - $slack} {
      puts "FLOW: [get_full_name $inst] misses by [format %.3f $slack] ns and has [format %.3f $room] ns after it, left"
      continue
    }
    set location [[sta::sta_to_db_inst $inst] getLocation]
    insert_buffer -buffer_cell $buffer -load_pins $clock_pin \
      -location [lmap value $location {ord::dbu_to_microns $value}] \
      -buffer_name eco_clock -net_name eco_clock
    lappend delayed [get_full_name $inst]
  }
  puts "FLOW: [llength $delayed] registers take their clock one buffer later"
  return $delayed
}

# The ECO partition's clock insertion differs from the frozen one, so each
# partition's clock pin is timed again against the top's mean less the new
# view's insertion. A pin that comes later than the limit loses the buffer
# that the closure stage put ahead of it.
proc rebalance_partition_clocks {limit} {
  set file [open $::partition_build/mvc_column_slow.lib]
  set view [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)} $view -> inside]} {
    error "the partition's slow view gives no clock insertion"
  }
  set mean [mean_clock_arrival clk_core slow]
  set removed 0
  foreach instance [get_cells -filter "ref_name == $::partition"] {
    set pin [[ord::get_db_block] findITerm [get_full_name $instance]/$::partition_clock_pin]
    with_output_to_variable text {report_arrival -scene slow -digits 6 [sta::db_to_sta_pin $pin]}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clock arrival at [get_full_name $instance]"
    }
    set offset [expr {($early + $late) / 2 + $inside - $mean}]
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    puts "FLOW: [get_full_name $instance] flops [format %+.3f $offset] ns from the top's mean"
    if {$offset <= $limit || $driver eq "" || ![string match partition_clock* [$driver getName]]} continue
    set feed [[$driver findITerm A] getNet]
    $pin disconnect
    $pin connect $feed
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  puts "FLOW: $removed buffers taken out ahead of the partitions' clock pins"
}

# One round: edits and repair on the last extraction, then legalization
# with every cell that the round left alone locked in place, and routing of
# the nets whose pins changed or moved
proc eco_round {round} {
  load_views [array get ::libs]
  if {$round == 1} {
    read_frozen
    set start plan
  } else {
    read_db $::build/round[expr {$round - 1}].odb
    set start round[expr {$round - 1}]
  }
  set_parasitics
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/${start}_$corner.spef
  }
  read_constraints $::sdc
  set_propagated_clock [all_clocks]
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layers share} $::route_adjustments {
    set_global_routing_layer_adjustment $layers $share
  }

  remove_fillers
  set places [cell_places]
  set before [net_shapes]
  if {[info exists ::eco_routed_repair] && $round > 1 &&
      (![info exists ::eco_routed_repair_rounds] || $round in $::eco_routed_repair_rounds)} {
    eco_routed_repair $round
    return
  }
  if {$round > 1} {
    global_route -start_incremental
  }
  if {$round > 1 && [info exists ::eco_swap_fronts]} {
    swap_late_fronts
  }

  # The nets that the rewrites make carry no parasitics, and hold repair
  # read them as bare pins, so it strung three times the buffers that the
  # routed wires then allowed (runs/). The first round estimates every net
  # from the placement on the updated kit's wire figures instead.
  if {$round == 1} {
    if {[info exists ::partition_clock_limit]} {
      rebalance_partition_clocks $::partition_clock_limit
    }
    replace_banned $::build/plan.tcl
    estimate_parasitics -placement
  }
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  repair_timing -hold -hold_margin $::routed_hold_margin
  set options [expr {$round == 1 ? $::eco_setup_options : $::eco_routed_setup_options}]
  repair_timing -setup {*}$options -setup_margin $::setup_margin
  if {[info exists ::late_capture_rounds] && $round in $::late_capture_rounds} {
    delay_late_captures $::late_capture_buffer $::late_capture_margin
  }
  repair_timing -hold -hold_margin $::routed_hold_margin

  # Cells that this round left alone are locked, so that only new and
  # resized cells move
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $places $name] &&
        [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      join_region $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  write_db $::build/round${round}_placed.odb

  # The first round changes the pins of more than half the nets, and the
  # router did not converge when it patched them around the frozen wires
  # (runs/), so that round routes every signal net afresh on the same
  # placement. The clock nets keep their wires, and with them the frozen
  # trees' balance. Later rounds route only the nets whose pins changed or
  # moved.
  set after [net_shapes]
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
    if {$changed || ($round == 1 && [$net getSigType] ne "CLOCK")} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "FLOW: [llength $locked] cells locked, $touched nets routed again"
  if {$round == 1} {
    global_route -allow_congestion -congestion_report_file $::build/round1_congestion.rpt -verbose
    repair_antennas sg13g2_antennanp -ratio_margin 10
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places [$inst getName]]} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
    check_placement -verbose
  } else {
    global_route -end_incremental
  }
  detailed_route -output_drc $::build/round${round}_drc.rpt -droute_end_iter 64 -verbose 1

  extract_corners round$round
  timing_reports round$round
  check_antennas -report_file $::build/round${round}_antenna.rpt
  write_db $::build/round$round.odb
}

# A later round at a level that asks for it repairs with the router's own
# loop on extracted wires, which routes each change and takes back rounds
# that lose
proc eco_routed_repair {round} {
  if {[info exists ::eco_area_per_period]} {
    set_opt_config -area_per_period $::eco_area_per_period
  }
  set margin [expr {[info exists ::eco_routed_setup_margin] ? $::eco_routed_setup_margin : $::setup_margin}]
  repair_routed_timing -setup_margin $margin -hold_margin $::routed_hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -design_args [list -slew_margin $::slew_margin -cap_margin $::cap_margin] {*}$::eco_routed_repair
  check_placement -verbose
  extract_corners round$round
  timing_reports round$round
  check_antennas -report_file $::build/round${round}_antenna.rpt
  write_db $::build/round$round.odb
}

# Fill, extraction and the ECO database
proc eco_final {round} {
  load_views [array get ::libs]
  read_db $::build/round$round.odb
  set_parasitics
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  check_supplies

  extract_corners final
  read_constraints $::sdc
  set_propagated_clock [all_clocks]
  timing_reports final
  report_design_area > $::build/final_area.txt
  check_antennas -report_file $::build/final_antenna.rpt
  detailed_route -check_only -output_drc $::build/final_drc.rpt

  set out [open $::build/final_banned.txt w]
  dict for {master count} [count_masters $::banned] {
    puts $out "$master $count"
  }
  close $out

  write_db $::build/final.odb
  write_def $::build/final.def
  write_verilog $::build/final.v
}

# The partition's abstract from the ECO database, one view a session, as
# in the frozen flow
proc eco_abstract {view} {
  set ::clock_tree_built 1
  set corner [expr {$view eq "lef" ? "slow" : $view}]
  read_views $corner
  read_db $::build/final.odb
  read_constraints $::sdc
  set_parasitics
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::build/$::design.lef
  } else {
    write_timing_model -library_name ${::design}_$corner $::build/${::design}_$corner.lib
  }
}

proc eco_stage {} {
  switch $::env(ECO_STAGE) {
    plan {
      eco_plan
    }
    round {
      eco_round $::env(ECO_ROUND)
    }
    final {
      eco_final $::env(ECO_ROUND)
    }
    abstract {
      eco_abstract $::env(FLOW_VIEW)
    }
    default {
      error "unknown ECO stage $::env(ECO_STAGE)"
    }
  }
}
