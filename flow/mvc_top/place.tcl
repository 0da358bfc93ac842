# Global placement of mvc_top

source flow/mvc_top/setup.tcl
source flow/lib/place.tcl
