source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl

# PARTITION
set macros {fakeram_256x64 fakeram7_64x256}
set die_width 85.32
set die_height 86.4
set core_margin 1.08                      ;# four rows, twenty sites
set target_utilization 52.0
set macro_halo 2.0
set memory_grid_halo [expr {$macro_halo - 0.54}]   ;# core straps reach the rails beside the halo
set max_routing_layer M6                  ;# the top routes M7 over the partitions
set supply_pin_layer M6

# SCAN
set scan_exclude {}                       ;# no synchronizer inside the log
set scan_in {scan_in[0] scan_in[1]}
set scan_out {scan_out[0] scan_out[1]}

# PIN SIDES
# Pattern, edge, and the span along that edge in um from its lower or left end.
# The fault-buffer, error and event pins face the register block on the right
# edge, above the AXI pins. On the lower edge their links to the register
# block turned the log's corner in the channel that carries the slices' links,
# and the top's global route kept 3,700 overflow there; on the right edge it
# kept 17 (runs/route_3.rst).
set pin_sides {
  {axi_*      right  2  36}
  {msg_*      bottom 20 40}
  {clr_*      bottom 40 52}
  {marker_*   bottom 40 52}
  {clk        bottom 52 54}
  {rst_n      bottom 52 54}
  {test_mode  bottom 54 60}
  {scan_*     bottom 54 60}
  {fb_*       right  44 84}
  {err_*      right  44 84}
  {evt_*      right  44 84}
}

# PLACEMENT
set place_density 0.62
