# mvc_column, scan shift
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# Test pins
# Every flop shifts, and the top bypasses its reset synchronizer, so the
# reset pin is timed like any other input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] environment.tcl]

# Port budgets
# The tester drives and strobes 10 ns from the shift edge, and the top adds
# up to 5 ns of wiring on the way.
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 15.0 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 15.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
