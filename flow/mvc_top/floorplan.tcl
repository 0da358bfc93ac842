# Floorplan of mvc_top

source flow/mvc_top/setup.tcl

read_views slow
read_verilog $build/synth.v
link_design $design
read_constraints $sdc
set_parasitics

# Outline
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source flow/lib/tracks.tcl

# Partitions west to east by column, above the south band
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $partition]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if {abs($width - $partition_width) > 0.01 || abs($height - $partition_height) > 0.01} {
  error "the partition abstract is $width x $height um, the floorplan expects\
    $partition_width x $partition_height um"
}
set columns {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lappend columns [$inst getName]
  }
}
set y [expr {$core_margin_y + $south_band}]
set column 0
foreach name [lsort -dictionary $columns] {
  set x [expr {$core_margin_x + $column * ($partition_width + $partition_channel)}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  incr column
}

# The channels take repeaters and straps only, and the north strip the
# stream port buffers, so soft blockages keep logic out of both. Logic that
# lands there would cross a partition, which passes only TopMetal2.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}
for {set gap 1} {$gap < 4} {incr gap} {
  set east [expr {$core_margin_x + $gap * ($partition_width + $partition_channel)}]
  soft_blockage [expr {$east - $partition_channel}] $y $east [expr {$y + $partition_height}]
}
soft_blockage $core_margin_x [expr {$y + $partition_height}] \
  [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]
cut_rows

# Units along the south band, west to east: APB registers, compositor,
# scheduler, AXI4 master near the middle, output FIFO and timing at the east
# end. Each unit is held in a region as wide as its share of the band's cell
# area. Without them the placer spreads every unit over the whole band, and
# the band's horizontal tracks overflow several times over. The compositor
# sits beside the scheduler because its slot decisions pass through the
# scheduler and back within one cycle.
set unit_of {}
set glue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit in $band_units} {
    dict set unit_of $inst $unit
  } elseif {[dict exists $glue_units $unit]} {
    dict set unit_of $inst [dict get $glue_units $unit]
  } else {
    lappend glue $inst
  }
}

# Logic between the units (merge registers, port slices) joins the unit with
# which it shares most nets. Wide nets such as resets vote only in the last
# pass, for the synchronizers that have nothing else, and what is left
# takes the gaps between the regions.
foreach widest {16 16 100000} {
  set left {}
  foreach inst $glue {
    set votes {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $widest} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $unit_of $neighbour]} {
          dict incr votes [dict get $unit_of $neighbour]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
      continue
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
    dict set unit_of $inst [lindex $ranked 0]
  }
  set glue $left
}

set members {}
set area {}
foreach unit $band_units {
  dict set area $unit 0.0
}
dict for {inst unit} $unit_of {
  set master [$inst getMaster]
  dict lappend members $unit $inst
  dict set area $unit [expr {[dict get $area $unit] + double([$master getWidth]) * [$master getHeight]}]
}
set glue_area 0.0
foreach inst $glue {
  set master [$inst getMaster]
  set glue_area [expr {$glue_area + double([$master getWidth]) * [$master getHeight]}]
}
set units_area [tcl::mathop::+ {*}[dict values $area]]
set band_width [ord::microns_to_dbu $core_width]
set gap [expr {round($glue_area / $place_density / [ord::microns_to_dbu $south_band] / ([llength $band_units] - 1))}]
set band_bottom [ord::microns_to_dbu $core_margin_y]
set band_top [ord::microns_to_dbu [expr {$core_margin_y + $south_band}]]
set west [ord::microns_to_dbu $core_margin_x]
puts "FLOW: [llength $glue] cells ([format %.0f [expr {$glue_area / 1e6}]] um2) in gaps of [format %.1f [ord::dbu_to_microns $gap]] um"
foreach unit $band_units {
  set width [expr {round(($band_width - $gap * ([llength $band_units] - 1)) * [dict get $area $unit] / $units_area)}]
  set region [odb::dbRegion_create $block ${unit}_region]
  odb::dbBox_create $region $west $band_bottom [expr {$west + $width}] $band_top
  set group [odb::dbGroup_create $region ${unit}_group]
  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
  puts "FLOW: $unit from [format %.0f [ord::dbu_to_microns $west]] to\
    [format %.0f [ord::dbu_to_microns [expr {$west + $width}]]] um,\
    [llength [dict get $members $unit]] cells"
  set west [expr {$west + $width + $gap}]
}

if {$pin_view ne ""} {
  place_pins_from_view $pin_view
} else {
  constrain_pins $pin_sides
  place_pins -hor_layers Metal3 -ver_layers $pin_layers
}

# Scan flops go in before the power grid
source flow/lib/scan.tcl
scan_swap_flops $scan_enable

source flow/mvc_top/pdn.tcl

check_macros $macro_orientations
check_supplies
save_stage floorplan
