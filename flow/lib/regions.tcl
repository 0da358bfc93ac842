# Unit regions of the top's band

# The band's unit regions take only their own groups' cells, so a cell added
# after the floorplan joins the group of the region that it stands in, or
# the legalizer moves it out to the nearest gap or channel.
proc join_region {inst} {
  if {[$inst getGroup] ne "NULL"} {
    return
  }
  lassign [$inst getLocation] x y
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        return
      }
    }
  }
}
