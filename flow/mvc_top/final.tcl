# Routed database of mvc_top

source flow/mvc_top/setup.tcl
source flow/lib/final.tcl
