source flow/pfu_log/setup.tcl

# TIMING ECO
set eco_setup_margin 5.0                  ;# ps at SS
set eco_hold_margin 6.0                   ;# ps at FF that a swap may not cross; own hold at FF is held to +5 ps
set eco_slvt_share 20.0                   ;# percent of cells, below the 25% limit

source flow/lib/timing_eco.tcl
