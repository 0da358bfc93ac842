# ECO of mvc_column for the kit update, on a copy of the frozen database

source flow/mvc_column/setup.tcl
source flow/mvc_column/clock.tcl

# Delay cells become the slowest buffer, which keeps part of their delay,
# and hold repair makes up the rest with buffers
set delay_replacement sg13g2_buf_1

source flow/lib/eco.tcl
eco_stage
