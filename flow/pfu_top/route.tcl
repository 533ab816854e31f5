source flow/pfu_top/setup.tcl

# ROUTING
# At 0.25 the global route sent the clock nets whose horizontal run lies in
# the strip under u_log (x 142 to 227 um, y 103.4 to 115.2 um) round the
# upper arm, 30 to 90 ps slower than the placement estimate that balanced
# the trees, and one leaf 385 ps slower; setup read -165.7 ps and hold
# repair failed (route-7, fifth run). At 0.10 those detours went, with no
# overflow, setup -39.1 ps and hold -31.8 ps before repair (route-7 trial).
set routing_adjustment 0.10
# The routed top missed hold by 10.5 ps at FF on scan hops that the global
# route's repair had passed at a 5 ps margin (route-5), when the chains
# still changed leaf every few flops. Stitched leaf by leaf, a hop shares
# its clock path: route-10's hops under 30 ps that had no hold buffer came
# within 7.4 ps of their placement estimate once extracted (median +0.5
# ps). Most hops keep 14 to 18 ps of hold from QN to SI at ff, under the
# 20 ps margin, and 1,349 of the 1,932 ended with a hold buffer. Scan inputs
# get a margin of their own.
# Functional endpoints went to 20 ps until route-11; the routed repair
# (flow/pfu_top/route_fix.tcl) takes each endpoint to 5 ps on extracted
# wires, so this margin need only cover the change from the estimate.
set route_hold_margin 12                  ;# ps, at both corners
set route_scan_hold_margin 12             ;# ps, scan inputs only
set route_iterations 64
set route_threads 8

# SCAN-ENABLE REPAIR
# The shared script lifts the case analysis on scan_en and test_mode for its
# first repair only. The repair on global-route parasitics then saw a
# constant net, and the routed scan-enable tree broke the slew limit on 31
# pins, worst 1.015 ns into the log's scan-enable buffer (route-5). At this
# level every repair_design lifts that case, and the functional case comes
# back after it. Each repair also keeps the margin of the placement's, since
# routed nets came out longer than their estimates.
set repair_margin 20                      ;# percent of the slew and capacitance limits
rename repair_design repair_design_in_mode
proc repair_design {args} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design_in_mode -slew_margin $::repair_margin -cap_margin $::repair_margin {*}$args
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# HOLD-BUFFER ALLOWANCE
# The shared script lets hold repair add at most 10% of the instances as
# buffers. With the 0.10 adjustment the top's repair needed over 1,500 and
# stopped at that limit (RSZ-0060); with 30% it put in 1,627 and the global
# route ended without overflow (route-7 trial). The partitions keep 10%.
set route_hold_buffer_percent 30
# The functional endpoints are repaired first with the scan inputs' hold
# checks set aside, then the scan inputs at their own margin.
rename repair_timing repair_timing_shared
proc repair_timing {args} {
  if {[lsearch -exact $args -hold] < 0} {
    return [repair_timing_shared {*}$args]
  }
  set at [lsearch -exact $args -max_buffer_percent]
  if {$at >= 0} {
    lset args [expr {$at + 1}] $::route_hold_buffer_percent
  }
  set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SI"]
  set_false_path -hold -to $scan_inputs
  repair_timing_shared {*}$args
  unset_path_exceptions -hold -to $scan_inputs
  set at [lsearch -exact $args -hold_margin]
  if {$at >= 0} {
    lset args [expr {$at + 1}] $::route_scan_hold_margin
  }
  repair_timing_shared {*}$args
}

source flow/lib/route.tcl
