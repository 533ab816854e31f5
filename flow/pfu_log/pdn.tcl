source flow/pfu_log/setup.tcl

source flow/lib/pdn.tcl
