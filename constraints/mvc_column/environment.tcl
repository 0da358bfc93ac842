# Drivers, loads and derates of mvc_column, the same in every mode

# Drivers
# The top drives the band ports through repeaters of drive 8, and the stream
# inputs through its port buffers of drive 4. They are left out when the
# partition's timing views are written (TIMING_VIEWS set), because a view
# would count the slow corner's driver into every arc at every corner.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {rst_core_n test_mode scan_en scan_in}]
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {cfg_frame_lines wb_wr_slot wb_wr_input wb_rd_en wb_rd_addr}]
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {lc_wr_en lc_rd_en lc_addr lc_wr_data}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {vin*_tdata vin*_tvalid vin*_tlast vin*_tuser}]
}

# Loads in pF
set_load 0.050 [get_ports {wb_rd_data wb_queue_high wb_burst_done wb_frame_first vin_error lc_rd_data scan_out}]
set_load 0.015 [get_ports vin*_tready]

# Kit limit
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
