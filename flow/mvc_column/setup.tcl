# Settings of the partition mvc_column

source flow/lib/common.tcl

set design mvc_column
set build $::env(FLOW_BUILD)
file mkdir $build

# Views
set lefs [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/$sram.lef]
set libs(slow) [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/${sram}_slow_1p08V_125C.lib]
set libs(typ) [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/${sram}_typ_1p20V_25C.lib]
set libs(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/${sram}_fast_1p32V_m55C.lib]
set sdc $::env(FLOW_SDC)

# Floorplan
set core_width 918.24
set core_height 1746.36
set core_margin_x 10.08
set core_margin_y 11.34
set sram_side_gap 66.72
set sram_channel 99.96
set sram_halo 10.0
set band_south 150.00
set band_middle 263.00
set macro_orientations {R0 MX}
set macro_count 4
set macro_pairs {u_wbuf u_lcache}
set macro_halo $sram_halo
set aspect_ratio 1.9
set utilization_range {0.45 0.62}
set repeater_areas {}

# Pins
set pin_sides {{top:* vin*} {bottom:* *}}
set pin_layers {Metal2 Metal4}
# Release 1.1 keeps release 1.0's pins and their order, so that it drops
# into the same chip floorplan: each pin is taken from the view of 1.0's
# layout. An empty view places the pins by side as above.
set pin_view signoff/pins_1.0/mvc_column.def

# Power grid
set rail_width 0.44
set strap_width 2.20
set strap_pitch 75.60
# Each side gap gets a VDD and a VSS strap (VDD at 43.2 and 874.8 um, VSS
# 20 um east of it). The row pieces beside the SRAMs then reach both
# supplies, where a lone VSS strap made the grid add short VDD pieces that
# showed up as extra supply pins of the abstract.
set strap_offset 33.12
set strap_spacing 17.80
set sram_strap_width 2.00
set sram_strap_pitch 20.16

# Routing
# Metal1 carries the rails and the cells' pins, so the router may use only a
# fifth of its tracks.
set signal_layers Metal1-TopMetal1
set clock_layers Metal3-TopMetal1
set route_adjustments {Metal1 0.8 Metal2-Metal5 0.3}
set top_layer TopMetal1

# Placement
# The kit's slew limit (2.5 ns) is far above what a path at 115 MHz can
# carry, so repair keeps a fifth of it in hand.
set slew_margin 20
# Sign-off extracts the slow corner with about 11% more wire capacitance
# than the flow's rules, so repair keeps 15% of each load limit in hand.
set cap_margin 15
# Drivers of SRAM inputs further than this from the pins get a repeater
set macro_input_reach 60
set max_wire_length 0
set place_options -timing_driven
set place_density 0.62
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*}

# Spare cells: one group for every 800 cells of the base layout (16,553),
# so 21 groups in 3 rows of 7 over the input band above the write buffer's
# SRAMs and the middle band between the two pairs
set spare_bands {{u_wbuf.* ""} {u_lcache.* u_wbuf.*}}
set spare_columns 7
set spare_rows 3

# Fill, without decaps, which break the kit's Metal1 spacing rule
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan
set scan_enable scan_en
set scan_chains {{scan_in scan_out clk_core}}
set sync_first_stages {*sync*.stage1*}
