# mvc_column, functional mode
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# Test pins
# Scan shift and the reset bypass are off in functional operation, and the
# chain input stays low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_in]

source [file join [file dirname [info script]] environment.tcl]

# Port budgets, from the mean clock arrival at the registers
set core [at_mean_arrival clk_core]

# Stream inputs
set_input_delay {*}$core -max 4.0 [get_ports {vin*_tdata vin*_tvalid vin*_tlast vin*_tuser}]
set_input_delay {*}$core -min 0.0 [get_ports {vin*_tdata vin*_tvalid vin*_tlast vin*_tuser}]
set_output_delay {*}$core -max 4.0 [get_ports vin*_tready]
set_output_delay {*}$core -min 0.0 [get_ports vin*_tready]

# Reset from the top's synchronizer
set_input_delay {*}$core -max 4.0 [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]

# Write buffer and line cache ports, and the frame size
set band_inputs [get_ports {cfg_frame_lines wb_wr_slot wb_wr_input wb_rd_en wb_rd_addr lc_wr_en lc_rd_en lc_addr lc_wr_data}]
set_input_delay {*}$core -max 5.0 $band_inputs
set_input_delay {*}$core -min 0.0 $band_inputs

set band_outputs [get_ports {wb_rd_data wb_queue_high wb_burst_done wb_frame_first vin_error lc_rd_data}]
set_output_delay {*}$core -max 5.0 $band_outputs
set_output_delay {*}$core -min 0.0 $band_outputs

# Scan output
# Nothing samples it outside shift. We time it like the band outputs anyway,
# because an exception on it would match no path until the chain is
# stitched in layout.
set_output_delay {*}$core -max 5.0 [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]
