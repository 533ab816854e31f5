source flow/pfu_log/setup.tcl

# ROUTING
set routing_adjustment 0.25
set route_hold_margin 5                   ;# ps, at both corners
# With the memories on the M4 tracks, six passes leave no markers.
set route_iterations 6
set route_threads 4

source flow/lib/route.tcl
