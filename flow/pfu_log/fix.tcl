# REPAIR ON THE ROUTED LOG PARTITION
set fix_skew_goal 34.0                    ;# ps at SS, under the 40 ps limit for the rerouted clock nets
set fix_skew_slack 2.0                    ;# ps over the goal before a round runs for skew
set fix_hold_margin 6.0                   ;# ps at both corners; own hold at FF is held to +5 ps
set fix_threads 4                         ;# as the route stage, so a run repeats
set fix_iterations 10

source flow/lib/route_fix.tcl
