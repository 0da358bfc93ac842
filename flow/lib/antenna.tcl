# Antenna diodes at the partitions' edges

# The partition's abstract carries no antenna values, so the router cannot
# see a long top wire that ends on a gate inside it, or one that a gate of
# the top takes from its driver inside it. A diode goes beside each input
# pin of every partition and beside each gate that a partition output
# drives, before global routing.
proc protect_partition_pins {partition} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set guarded {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$iterm isInputSignal]} {
        lappend guarded $iterm
        # A gate of the top on the same net collects the pin's metal inside
        # the partition too, which the abstract now states (so-top-4)
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend guarded $load
          }
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend guarded $load
          }
        }
      }
    }
  }
  set count 0
  foreach iterm [lsort -unique $guarded] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [beside_block_pin $iterm] x y
      set group [region_group_at $x $y]
    } else {
      lassign [$inst getLocation] x y
      set group [$inst getGroup]
    }
    set cell [odb::dbInst_create $block $diode antenna_guard_$count]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $cell
    }
    [$cell findITerm A] connect [$iterm getNet]
    incr count
  }
  global_connect
  detailed_placement
  puts "FLOW: $count antenna diodes at the partitions' pins"
}

# The first row outside the block, across from the pin
proc beside_block_pin {iterm} {
  set pin [$iterm getBBox]
  set block [[$iterm getInst] getBBox]
  set row [ord::microns_to_dbu 3.78]
  set x [$pin xCenter]
  if {[$pin yCenter] - [$block yMin] < [$block yMax] - [$pin yCenter]} {
    set y [expr {[$block yMin] - $row}]
  } else {
    set y [$block yMax]
  }
  return [list $x $y]
}

# Unit regions fence their cells in and everything else out, so a new cell
# joins the region it stands in.
proc region_group_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex $groups 0]
      }
    }
  }
  return NULL
}
