source flow/pfu_slice/setup.tcl

# ROUTING
set routing_adjustment 0.25
set route_hold_margin 10                  ;# ps, at both corners; detailed routing took up to 5.5 ps off (route-11)
# Four threads took 43 minutes for the first pass and about four hours to
# reach 14 markers after seven passes; the eighth, on stubborn tiles, ran
# past 40 minutes and 20 GB. The route stops after seven passes on eight
# threads, and what remains stands as routing markers.
set route_iterations 6                    ;# last pass index: passes 0 to 6
set route_threads 8

source flow/lib/route.tcl
