# Spare cell groups for fixes in metal alone

# Cells of a group besides its tie-low cell, which ties every input of them
set spare_kinds {
  flop   sg13g2_sdfrbpq_1 2
  inv    sg13g2_inv_2     2
  nand   sg13g2_nand2_1   2
  nor    sg13g2_nor2_1    2
  and    sg13g2_and2_1    1
  or     sg13g2_or2_1     1
  xor    sg13g2_xor2_1    1
  mux    sg13g2_mux2_1    1
  buf    sg13g2_buf_2     1
  driver sg13g2_buf_8     1
  tiehi  sg13g2_tiehi     1
}

# A band across the core between the macros named below and above it
# (patterns of instance names, "" for the core's edge), clear of their
# keep-outs
proc macro_band {below above halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set y0 [$core yMin]
  set y1 [$core yMax]
  set margin [ord::microns_to_dbu $halo]
  set found 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$below ne "" && [string match $below [$inst getName]]} {
      set y0 [expr {max($y0, [$box yMax] + $margin)}]
      incr found
    }
    if {$above ne "" && [string match $above [$inst getName]]} {
      set y1 [expr {min($y1, [$box yMin] - $margin)}]
      incr found
    }
  }
  if {$found == 0 && ($below ne "" || $above ne "")} {
    error "no macro matches '$below' or '$above'"
  }
  if {$y1 <= $y0} {
    error "the band between '$below' and '$above' is empty"
  }
  return [list [$core xMin] $y0 [$core xMax] $y1]
}

# Lattice points over the bands: columns evenly across each band, and the
# rows shared out among the bands by their height
proc spare_lattice {bands columns rows} {
  set heights [lmap band $bands {expr {[lindex $band 3] - [lindex $band 1]}}]
  set total [tcl::mathop::+ {*}$heights]
  set shares {}
  set given 0
  foreach height $heights {
    set share [expr {double($rows) * $height / $total}]
    lappend shares [expr {int($share)}]
    incr given [expr {int($share)}]
  }
  while {$given < $rows} {
    set best 0
    set best_rest -1
    for {set index 0} {$index < [llength $heights]} {incr index} {
      set rest [expr {double($rows) * [lindex $heights $index] / $total - [lindex $shares $index]}]
      if {$rest > $best_rest} {
        set best $index
        set best_rest $rest
      }
    }
    lset shares $best [expr {[lindex $shares $best] + 1}]
    incr given
  }
  set points {}
  foreach band $bands count $shares {
    lassign $band x0 y0 x1 y1
    for {set row 0} {$row < $count} {incr row} {
      set y [expr {$y0 + ($y1 - $y0) * ($row + 0.5) / $count}]
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {round($x0 + ($x1 - $x0) * ($column + 0.5) / $columns)}] [expr {round($y)}]]
      }
    }
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $points]]
}

# A lattice point must not fall on a macro or its keep-out, or on a
# placement blockage
proc check_spare_point {x y halo} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $halo]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      error "spare point ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) lies on [$inst getName]"
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      error "spare point ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) lies on a placement blockage"
    }
  }
}

# The group of the unit region that holds a point, with the region's west
# and east edges, or nothing where the level has no region there
proc spare_region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [list [lindex $groups 0] [$box xMin] [$box xMax]]
      }
    }
  }
  return {}
}

# One group around a point: its cells in rows of about 20 um on the site
# and row grid, for legalization to settle among the placed cells. Every
# input goes to the group's tie-low net and every output stays open.
proc add_spare_group {group x y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [ord::microns_to_dbu 3.78]
  set site_width [ord::microns_to_dbu 0.48]
  set row_width [ord::microns_to_dbu 20.0]
  set prefix [format spare_%02d $group]

  set tielo [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo0]
  set tie [odb::dbNet_create $block ${prefix}_tie]
  [$tielo findITerm L_LO] connect $tie
  set cells [list $tielo]
  foreach {kind master count} $::spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
      lappend cells $inst
    }
  }

  set left [expr {$x - $row_width / 2}]
  set bottom [expr {$y - 2 * $row_height}]

  # A unit region takes only its own group's cells, and where regions
  # tile a band the legalizer would push a cell of no group out of the
  # band. So the whole group joins the region under its point, and moves
  # clear of the region's east and west edges.
  set region [spare_region_at $x $y]
  if {[llength $region] > 0} {
    lassign $region region_group west east
    set left [expr {min(max($left, $west + $site_width), $east - $row_width - $site_width)}]
    foreach inst $cells {
      $region_group addInst $inst
    }
  }

  set cursor 0
  set line 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$cursor > 0 && $cursor + $width > $row_width} {
      set cursor 0
      incr line
    }
    set cell_x [expr {[$core xMin] + ($left + $cursor - [$core xMin]) / $site_width * $site_width}]
    set cell_y [expr {[$core yMin] + ($bottom - [$core yMin]) / $row_height * $row_height + $line * $row_height}]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    incr cursor $width
  }
  return [list [llength $cells] [expr {[llength $region] > 0}]]
}

# The groups at the lattice points, kept from every later optimizer
proc add_spare_groups {bands columns rows halo} {
  set group 0
  set cells 0
  set in_regions 0
  foreach point [spare_lattice $bands $columns $rows] {
    lassign $point x y
    check_spare_point $x $y $halo
    lassign [add_spare_group $group $x $y] added joined
    incr cells $added
    incr in_regions $joined
    incr group
  }
  global_connect
  set_dont_touch [get_cells spare_*]
  set_dont_touch [get_nets spare_*_tie]
  puts "FLOW: $cells spare cells in $group groups"
  if {$in_regions > 0} {
    puts "FLOW: $in_regions spare groups joined the unit region under their point"
  }
}
