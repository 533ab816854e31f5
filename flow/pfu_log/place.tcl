source flow/pfu_log/setup.tcl

source flow/lib/place.tcl
