# Routing of mvc_top

source flow/mvc_top/setup.tcl
source flow/mvc_top/clock.tcl
source flow/lib/route.tcl
save_stage route
