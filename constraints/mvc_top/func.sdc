# mvc_top, functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_video -period 13.468 [get_ports clk_video]
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.404 [get_clocks clk_video]
set_clock_uncertainty -setup 0.600 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Test pins
# Scan shift and the reset bypass are off in functional operation, and the
# chain inputs are tied low on the board.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_in]

source [file join [file dirname [info script]] environment.tcl]

# Port budgets, from the mean clock arrival at the registers
set core [at_mean_arrival clk_core]
set video [at_mean_arrival clk_video]
set apb [at_mean_arrival clk_apb]

# AXI4 master
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid m_axi_bresp m_axi_bvalid m_axi_arready m_axi_rid m_axi_rdata m_axi_rresp m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_awid m_axi_awaddr m_axi_awlen m_axi_awsize m_axi_awburst m_axi_awvalid m_axi_wdata m_axi_wstrb m_axi_wlast m_axi_wvalid m_axi_bready m_axi_arid m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst m_axi_arvalid m_axi_rready}]
set_input_delay {*}$core -max 5.65 $axi_inputs
set_input_delay {*}$core -min 0.0 $axi_inputs
set_output_delay {*}$core -max 5.65 $axi_outputs
set_output_delay {*}$core -min 0.0 $axi_outputs

# Stream inputs
set stream_inputs [get_ports {vin*_tdata vin*_tvalid vin*_tlast vin*_tuser}]
set_input_delay {*}$core -max 3.5 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 3.5 [get_ports vin*_tready]
set_output_delay {*}$core -min 0.0 [get_ports vin*_tready]

# Output stream and reference pulse
set_output_delay {*}$video -max 6.0 [get_ports vout_*]
set_output_delay {*}$video -min 0.0 [get_ports vout_*]
set_input_delay {*}$video -max 5.4 [get_ports ref_line]
set_input_delay {*}$video -min 0.0 [get_ports ref_line]

# APB
set apb_inputs [get_ports {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan outputs, chains 0 to 4 on the core clock, 5 video, 6 APB
# Nothing samples them outside shift. We time them anyway, because an
# exception on them would match no path until the chains are stitched. The
# 2.0 ns fits in what a partition's 3.43 ns and 2.5 ns of top wiring leave
# of the core cycle.
set_output_delay {*}$core -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$video -max 2.0 [get_ports {scan_out[5]}]
set_output_delay {*}$video -min 0.0 [get_ports {scan_out[5]}]
set_output_delay {*}$apb -max 2.0 [get_ports {scan_out[6]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[6]}]

# Resets
# The reset pins are asynchronous. While test_mode is 0 each reaches only
# reset synchronizers: its own domain's, and for the core and video resets
# also one in the other of those two domains and one in the APB domain. They
# are bounded like the crossings below and have no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_video_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_video_n rst_apb_n}]

source [file join [file dirname [info script]] crossings.tcl]
