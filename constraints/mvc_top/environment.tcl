# Drivers, loads and derates of mvc_top, the same in every mode

# Drivers
# Neighbouring blocks drive our pins from port buffers of drive 4, and the
# clocks come from the chip's trees through buffers of drive 8.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_video clk_apb}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# Loads in pF
set_load 0.040 [all_outputs]

# Kit limit
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
