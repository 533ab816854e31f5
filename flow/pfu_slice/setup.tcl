source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl

# PARTITION
set macros {fakeregfile_128x64 fakeram_256x64}
set die_width 103.14
set die_height 98.28
set core_margin 1.08                      ;# four rows, twenty sites
set target_utilization 54.0
set macro_halo 2.0
set memory_grid_halo [expr {$macro_halo - 0.54}]   ;# core straps reach the rails beside the halo
set max_routing_layer M6                  ;# the top routes M7 over the partitions
set supply_pin_layer M6

# SCAN
set scan_exclude {}                       ;# no synchronizer inside the slice
set scan_in {scan_in[0] scan_in[1]}
set scan_out {scan_out[0] scan_out[1]}

# PIN SIDES
# Pattern, edge, and the span along that edge in um from its lower or left end.
set pin_sides {
  {fault_*   bottom 10 42}
  {replay_*  bottom 62 92}
  {page_*    top    10 50}
  {cmd_*     top    52 92}
  {clk       top    50 52}
  {rst_n     top    50 52}
  {test_mode top    10 92}
  {scan_*    top    10 92}
}

# PLACEMENT
set place_density 0.62
