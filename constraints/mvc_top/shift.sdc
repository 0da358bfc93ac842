# mvc_top, scan shift
source /opt/signoff/sdc.tcl

# Clocks
# The tester gives every clock port 25 MHz in phase.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_video -period 40.0 [get_ports clk_video]
create_clock -name clk_apb -period 40.0 [get_ports clk_apb]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Test pins
# Every flop shifts. The tester holds each reset pin inactive while it
# shifts, because test_mode bypasses the reset synchronizers and a core or
# video reset pin then reaches flops of the other domain directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_core_n rst_video_n rst_apb_n}]

source [file join [file dirname [info script]] environment.tcl]

# Port budgets
# The tester drives inputs 10 ns after the shift edge and strobes outputs
# 10 ns before the next one. Each port is timed on the clock of its domain.
set core [at_mean_arrival clk_core]
set video [at_mean_arrival clk_video]
set apb [at_mean_arrival clk_apb]

# Core domain
set core_inputs [get_ports {vin*_tdata vin*_tvalid vin*_tlast vin*_tuser}]
set core_inputs [concat $core_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid m_axi_bresp m_axi_bvalid m_axi_arready m_axi_rid m_axi_rdata m_axi_rresp m_axi_rlast m_axi_rvalid}]]
set core_inputs [concat $core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]]
set core_outputs [get_ports {vin*_tready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set core_outputs [concat $core_outputs [get_ports {m_axi_awid m_axi_awaddr m_axi_awlen m_axi_awsize m_axi_awburst m_axi_awvalid m_axi_wdata m_axi_wstrb m_axi_wlast m_axi_wvalid m_axi_bready m_axi_arid m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst m_axi_arvalid m_axi_rready}]]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Video domain
set video_inputs [get_ports {ref_line scan_in[5]}]
set video_outputs [get_ports {vout_* scan_out[5]}]
set_input_delay {*}$video -max 10.0 $video_inputs
set_input_delay {*}$video -min 0.0 $video_inputs
set_output_delay {*}$video -max 10.0 $video_outputs
set_output_delay {*}$video -min 0.0 $video_outputs

# APB domain
set apb_inputs [get_ports {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata scan_in[6]}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr scan_out[6]}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

source [file join [file dirname [info script]] crossings.tcl]
