open_stage clock {ss ff}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# SCAN ENABLE
# Both modes hold scan_en and test_mode by case analysis, so no repair has
# seen their thousands of loads. Their case is lifted for one repair, which
# builds their buffer trees, and the constraints are then read again.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
read_constraints func
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Clocks keep to M4 and above, where the tree was estimated.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $build_dir/reports/grt.congestion.rpt

estimate_parasitics -global_routing
report_stage grt
report_paths grt

# REPAIR ON ROUTES
# Global-route parasitics replace the placement estimate, so setup and hold
# get one more round before the wires are drawn.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental

# ASAP7's technology file has no antenna rules, so this finds nothing.
repair_antennas
check_antennas

estimate_parasitics -global_routing
report_stage grt_repair
report_paths grt_repair
save_stage grt

# DETAILED ROUTE
# Each level pins its own thread count here, so a route repeats exactly.
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/route.drc.rpt \
  -droute_end_iter $route_iterations -verbose 1
check_antennas
save_stage route
