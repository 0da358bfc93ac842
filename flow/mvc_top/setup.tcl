# Settings of the top mvc_top

source flow/lib/common.tcl

set design mvc_top
set build $::env(FLOW_BUILD)
set partition_build [file dirname $build]/mvc_column
file mkdir $build

# Views: the partition enters by its abstract
set lefs [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/$sram.lef \
  $partition_build/mvc_column.lef]
set libs(slow) [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $partition_build/mvc_column_slow.lib]
set libs(typ) [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $partition_build/mvc_column_typ.lib]
set libs(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $partition_build/mvc_column_fast.lib]
set sdc $::env(FLOW_SDC)

# Floorplan. The partition's outline comes from its own floorplan, and the
# floorplan stops if the abstract disagrees.
set partition mvc_column
set partition_width 938.40
set partition_height 1769.04
# Channels of 62 sites, the widest on the placement grid within the
# plan's 30 um
set partition_channel 29.76
set max_channel 30.0
set north_strip 30.24
set south_band 400.68
set core_margin_x 4.80
set core_margin_y 3.78
set core_width [expr {4 * $partition_width + 3 * $partition_channel}]
set core_height [expr {$south_band + $partition_height + $north_strip}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set band_units {u_regs u_comp u_sched u_axi u_ofifo u_timing}
# Each reset synchronizer joins a unit of its own clock: the APB clock's
# the APB registers at the west end, the video clock's the timing
# generator at the east end beside the video clock's pin, and the core
# clock's the scheduler. Left to vote by their nets, they followed one
# another, since the synchronizers of one reset share its net, and all
# went to one end of the band. The tree builder then rooted the tree of
# the other end's clock there, 3.5 mm from its pin.
set glue_units {
  u_reset_sync_apb u_regs u_reset_sync_core_apb u_regs u_reset_sync_video_apb u_regs
  u_reset_sync_video u_timing u_reset_sync_core_video u_timing
  u_reset_sync_core u_sched u_reset_sync_flush u_sched
}
set macro_orientations {R0}
set macro_count 4
set macro_pairs {}
set macro_halo 0.0
set aspect_ratio [expr {$core_height / $core_width}]
set utilization_range {0.80 0.95}

# Channels and the north strip hold repeaters and port buffers only
set band_top [expr {$core_margin_y + $south_band}]
set repeater_areas {}
for {set gap 1} {$gap < 4} {incr gap} {
  set east [expr {$core_margin_x + $gap * ($partition_width + $partition_channel)}]
  lappend repeater_areas [list [expr {$east - $partition_channel}] $band_top $east [expr {$band_top + $partition_height}]]
}
lappend repeater_areas [list $core_margin_x [expr {$band_top + $partition_height}] \
  [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Pins by edge: stream inputs above their column, AXI4 at the south middle,
# video east, APB and test west beside the south band
set pin_sides {}
for {set input 0} {$input < 16} {incr input} {
  set west [expr {$core_margin_x + ($input / 4) * ($partition_width + $partition_channel)}]
  lappend pin_sides [list top:$west-[expr {$west + $partition_width}] vin${input}_*]
}
set middle [expr {$die_width / 2}]
lappend pin_sides \
  [list left:0-$band_top {apb_* clk_apb rst_apb_n scan_* test_mode}] \
  [list right:0-$band_top {vout_* ref_line clk_video rst_video_n}] \
  [list bottom:[expr {$middle - 600}]-[expr {$middle + 600}] {m_axi_* clk_core rst_core_n}]
set pin_layers {Metal2 Metal4}
# Release 1.1 keeps release 1.0's pins and their order, so that it drops
# into the same chip floorplan: each pin is taken from the view of 1.0's
# layout. An empty view places the pins by side as above.
set pin_view signoff/pins_1.0/mvc_top.def

# Power grid
set rail_width 0.44
set strap_width 2.20
set strap_pitch 75.60
set top_strap_width 4.00
set top_strap_pitch 60.00

# Routing
set signal_layers Metal2-TopMetal2
set clock_layers Metal3-TopMetal2
set route_adjustments {Metal2-Metal5 0.3}
set top_layer TopMetal2

# Placement
# The kit's slew limit (2.5 ns) is far above what a path at 115 MHz can
# carry, so repair keeps a fifth of it in hand.
set slew_margin 20
# Sign-off extracts the slow corner with about 11% more wire capacitance
# than the flow's rules, and the top's long nets read up to 10% more again
# after routing than repair saw, so repair keeps a quarter of each load
# limit in hand.
set cap_margin 25
# Buffers every 600 um on the band's long wires. That is below the length
# at which a buffer pays for its own delay, but it keeps the slews of the
# long scheduler and partition nets short.
set max_wire_length 600
# Placement is not timing driven here, because the buffers that it adds
# would join no unit region and be pushed out of the band.
set place_options {}
set place_density 0.70
# Repair buffers of drive 1 are left out here. Their 300 fF load limit
# was broken at sign-off by a repeater on a long band net that the flow's
# extraction read at half that.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_buf_1}

# Spare cells: one group for every 800 cells of the base layout (41,073),
# so 52 groups in 4 rows of 13 over the whole south band, below the
# partitions. Each group joins the unit region under it.
set spare_bands {{"" u_column*}}
set spare_columns 13
set spare_rows 4

# Fill, without decaps, which break the kit's Metal1 spacing rule
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan: chains 0 to 3 run through the partitions
set scan_enable scan_en
set scan_chains {
  {scan_in[4] scan_out[4] clk_core}
  {scan_in[5] scan_out[5] clk_video}
  {scan_in[6] scan_out[6] clk_apb}
}
set sync_first_stages {*sync*.stage1*}
