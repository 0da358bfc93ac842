# Floorplan of mvc_column

source flow/mvc_column/setup.tcl

read_views slow
read_verilog $build/synth.v
link_design $design
read_constraints $sdc
set_parasitics

# Outline
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source flow/lib/tracks.tcl

# SRAM bands, south to north: line cache pair, middle, write buffer pair.
# Each pair faces its channel, the lower SRAM in MX with pins up and the
# upper one in R0 with pins down. Macros sit on the row and site grid.
set block [ord::get_db_block]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster $sram] getHeight]]
proc on_row {y} {
  expr {$::core_margin_y + round(($y - $::core_margin_y) / 3.78) * 3.78}
}
set x [expr {$core_margin_x + round($sram_side_gap / 0.48) * 0.48}]
set lower_lcache [on_row [expr {$core_margin_y + $band_south}]]
set upper_lcache [on_row [expr {$lower_lcache + $sram_height + $sram_channel}]]
set lower_wbuf [on_row [expr {$upper_lcache + $sram_height + $band_middle}]]
set upper_wbuf [on_row [expr {$lower_wbuf + $sram_height + $sram_channel}]]

foreach {unit lower upper} [list u_lcache $lower_lcache $upper_lcache u_wbuf $lower_wbuf $upper_wbuf] {
  set pair {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram && [string match "$unit.*" [$inst getName]]} {
      lappend pair [$inst getName]
    }
  }
  if {[llength $pair] != 2} {
    error "$unit holds [llength $pair] SRAMs, not 2"
  }
  lassign [lsort $pair] first second
  place_macro -macro_name $first -location [list $x $upper] -orientation R0 -exact
  place_macro -macro_name $second -location [list $x $lower] -orientation MX -exact
}
puts "FLOW: bands south [format %.2f [expr {$lower_lcache - $core_margin_y}]]\
  middle [format %.2f [expr {$lower_wbuf - $upper_lcache - $sram_height}]]\
  input [format %.2f [expr {$core_margin_y + $core_height - $upper_wbuf - $sram_height}]]"

# Keep-out around the SRAMs
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Pins: stream inputs north, every other signal south
if {$pin_view ne ""} {
  place_pins_from_view $pin_view
} else {
  constrain_pins $pin_sides
  place_pins -hor_layers Metal3 -ver_layers $pin_layers
}

# Scan flops go in before the power grid
source flow/lib/scan.tcl
scan_swap_flops $scan_enable

source flow/mvc_column/pdn.tcl

check_macros $macro_orientations
check_supplies
save_stage floorplan
