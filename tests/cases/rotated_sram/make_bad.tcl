# A placed partition with one SRAM turned by 90 degrees, which the floorplan
# check must reject
source flow/mvc_column/setup.tcl

read_views slow
read_db $build/place.odb
set turned ""
foreach inst [[ord::get_db_block] getInsts] {
  if {$turned eq "" && [[$inst getMaster] getName] eq $sram} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    set turned [$inst getName]
  }
}
puts "turned $turned"
write_db $build/rotated_sram.odb
