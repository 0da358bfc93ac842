# Routed database of mvc_column

source flow/mvc_column/setup.tcl
source flow/lib/final.tcl
