# A top floorplan whose east partition sits one site further east, so that
# its channel is 30.24 um wide, which the floorplan check must reject
source flow/mvc_top/setup.tcl

read_views slow
read_db $build/floorplan.odb
set block [ord::get_db_block]
set east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  if {$east eq "" || [lindex [$inst getLocation] 0] > [lindex [$east getLocation] 0]} {
    set east $inst
  }
}
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + [ord::microns_to_dbu 0.48]}] $y
$east setPlacementStatus FIRM
puts "moved [$east getName] east by 0.48 um"
write_db $build/floorplan_wide_channel.odb
