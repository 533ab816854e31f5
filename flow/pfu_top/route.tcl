source flow/pfu_top/setup.tcl

# ROUTING
set routing_adjustment 0.25
set route_hold_margin 5                   ;# ps, at both corners
set route_iterations 64
set route_threads 4

source flow/route.tcl
