# Clock tree of mvc_column

source flow/mvc_column/setup.tcl
source flow/mvc_column/clock.tcl
source flow/lib/cts.tcl
