open_stage pdn
read_constraints func
check_constraints

# GLOBAL PLACEMENT
remove_buffers
global_placement -timing_driven -density $place_density

# SCAN CHAINS
scan_stitch $scan_in $scan_out

# PORT BUFFERS
# Each switching port gets one buffer beside its pin. The chains come first,
# since they move scan_out from its tie cell to the last flop.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# CONSTANT OUTPUTS
source flow/lib/ties.tcl
split_tied_ports
check_port_nets

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
global_connect

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_stage place
report_paths place
save_stage place
