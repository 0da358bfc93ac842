# ECO of mvc_top for the kit update, on a copy of the frozen database and
# with the ECO partition's views

source flow/mvc_top/setup.tcl
source flow/mvc_top/clock.tcl

# Delay cells become buffers of drive 2, since the top leaves drive 1 out,
# and hold repair makes up the rest with buffers
set delay_replacement sg13g2_buf_2

source flow/lib/eco.tcl
eco_stage
