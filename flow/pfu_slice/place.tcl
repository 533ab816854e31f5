source flow/pfu_slice/setup.tcl

source flow/lib/place.tcl
