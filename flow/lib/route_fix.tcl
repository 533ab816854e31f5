# REPAIR ON THE ROUTED PARTITION
# The clock stage balances the registers on placement estimates and the route
# stage repairs hold on global-route estimates. Routed and extracted, route-11's
# slice read a register skew of 42.2 ps at SS where the placed tree read 34.4:
# the gated trees of u_ingress.ingress_clk and u_lookup.h1_clk, and the small
# gates of u_tracker.u_links, came 14 to 16 ps earlier once routed, while the
# queue's gated trees moved 6 ps. Its own hold missed by 1.2 ps at SS from
# scan_in[0], which the global-route estimate had passed with the 10 ps margin.
# This stage works on the routed database's own parasitics.
#
# Each round runs in two sessions. The first extracts, writes the SPEF and
# counts the misses: registers that arrive earlier than the skew goal allows
# below the latest, and endpoints under the hold margin at either corner. It
# saves nothing, since extraction drops the router's patches. The second
# reads that SPEF, delays the early registers, repairs hold, legalizes the new
# cells with every other cell locked, takes the wires off the nets whose pins
# changed and routes them again with the rest in place.
#
# The level's own script sets fix_skew_goal, fix_skew_slack, fix_hold_margin,
# fix_threads and fix_iterations, and then sources this one.
source flow/$::env(DESIGN)/setup.tcl
source flow/lib/tree.tcl

set input $::env(ROUTE_FIX_INPUT)
set round $::env(ROUTE_FIX_ROUND)
set spef $build_dir/reports/route_fix_input.spef
set log $build_dir/logs/route_fix_$round.log

proc read_extracted {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
}

proc figures {} {
  return [format "setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# REGISTER ARRIVALS
# The rising edge's arrival at SS at each kit register's clock pin. The
# memories lead the registers by design (flow/lib/tree.tcl) and are left out.
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} continue
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      if {$clock ne "clk"} continue
      lappend arrivals [list [expr {1e12 * [dict get $corners ss]}] [sta::sta_to_db_pin $pin]]
    }
  }
  if {![llength $arrivals]} {
    error "route fix: no register clocked by clk"
  }
  return $arrivals
}

# The registers under each tree node, by their lowest and highest arrival.
# A node is a buffer or a gate of the clock tree; a register's chain runs
# from its own driver up to the root.
proc node_spans {arrivals} {
  set spans [dict create]
  set chains [dict create]
  foreach pair $arrivals {
    lassign $pair arrival iterm
    set chain [clock_chain $iterm]
    dict set chains $iterm $chain
    foreach node $chain {
      if {[dict exists $spans $node]} {
        lassign [dict get $spans $node] low high
        dict set spans $node [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
      } else {
        dict set spans $node [list $arrival $arrival]
      }
    }
  }
  return [list $spans $chains]
}

proc skew_figures {arrivals} {
  set values [lmap pair $arrivals {lindex $pair 0}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high]
}

# FIRST SESSION: PARASITICS AND MISSES
if {$::env(ROUTE_FIX_STEP) eq "extract"} {
  open_stage $input {ss ff}
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_extracted $spef
  set arrivals [register_arrivals]
  lassign [skew_figures $arrivals] low high
  # A buffer moves its registers by 15 to 20 ps, so a round for skew runs
  # only once the skew is more than fix_skew_slack over the goal: route-12's
  # slice read 34.4 ps after its first round, two registers 0.3 ps early.
  set early 0
  if {$high - $low > $fix_skew_goal + $fix_skew_slack} {
    foreach pair $arrivals {
      if {[lindex $pair 0] < $high - $fix_skew_goal} { incr early }
    }
  }
  set hold_short [llength [find_timing_paths -path_delay min -slack_max [expr {$fix_hold_margin - 0.5}] \
    -group_path_count 100000 -endpoint_path_count 1]]
  puts [format "route fix: round %d, %s extracted, %s, registers from %.1f to %.1f ps at SS (skew %.1f ps), %d registers more than %.1f ps before the latest, %d endpoints under the %.1f ps hold margin" \
    $round $input [figures] $low $high [expr {$high - $low}] $early $fix_skew_goal $hold_short $fix_hold_margin]
  set handle [open $build_dir/reports/route_fix_misses.txt w]
  puts $handle [expr {$early + $hold_short}]
  close $handle
  exit
}

# SECOND SESSION: REPAIR
open_stage $input {ss ff}
read_extracted $spef
set before [figures]
puts "route fix: before, $before"

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental

# EARLY REGISTERS
# A register that arrives more than the goal before the latest gets a delay
# buffer behind the highest node of its chain whose registers all stay
# within the latest arrival after one step, so that one buffer serves a gate
# and its whole tree. The buffer takes over the node's loads and stands
# beside it, so that only the node's own output net is routed again. Put
# ahead of the node instead, it took the node's input net with it: route-12's
# first trial rerouted an upper tree net that way, and the slice's latest
# registers came 20 ps later (skew 42.1 to 48.7 ps). A tree buffer gets a twin
# of its own master; a gate gets a BUFx2 for up to eight loads and a BUFx4
# above that. The step is taken high, so that no register moves past the
# latest.
set fix_step_estimate 20.0                ;# ps at ss
set fix_late_margin 2.0                   ;# ps kept under the latest arrival
set arrivals [register_arrivals]
lassign [skew_figures $arrivals] low high
lassign [node_spans $arrivals] spans chains
set floor [expr {$high - $fix_skew_goal}]
set ceiling [expr {$high - $fix_late_margin - $fix_step_estimate}]
set chosen [dict create]
set stranded 0
foreach pair $arrivals {
  lassign $pair arrival iterm
  if {$arrival >= $floor} continue
  set pick ""
  foreach node [dict get $chains $iterm] {
    lassign [dict get $spans $node] node_low node_high
    if {$node_high > $ceiling} break
    set pick $node
  }
  if {$pick eq ""} {
    incr stranded
    continue
  }
  dict set chosen $pick 1
}
set added 0
foreach node [dict keys $chosen] {
  set index 0
  while {[$block findInst route_fix_clock_$index] ne "NULL"} { incr index }
  set name route_fix_clock_$index
  set gate [string match ICG* [[$node getMaster] getName]]
  set net [[$node findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {!$gate} {
    set master [$node getMaster]
  } elseif {[llength $loads] <= 8} {
    set master [[ord::get_db] findMaster $clock_balance_buffer]
  } else {
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  }
  set cell [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  lassign [$node getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lassign [dict get $spans $node] node_low node_high
  puts [format "route fix: %s (%s) behind %s, whose registers arrive from %.1f to %.1f ps at SS" \
    $name [$master getName] [$node getName] $node_low $node_high]
  incr added
}
puts [format "route fix: registers from %.1f to %.1f ps at SS; %d delay buffers for those before %.1f ps, %d registers with no node that can take one" \
  $low $high $added $floor $stranded]

# TIMING
# Setup first, since a delayed register launches later; then hold at both
# corners, with the margin for the new wires.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $fix_hold_margin -max_buffer_percent 5
puts "route fix: after repair, [figures]"

# Only the new and the resized cells move.
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

proc rip_up {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

set ripped 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    incr ripped [rip_up [$iterm getNet]]
  }
}
global_connect
global_route -end_incremental

# DETAILED ROUTE
# The router can stop on a pin without an access point on a net that was not
# touched (DRT-1231): that pin's instance loses the wires of its nets too, and
# the route runs again.
set_thread_count $fix_threads
set seen {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/reports/route_fix.drc.rpt \
    -droute_end_iter $fix_iterations -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set pins {}
  foreach line [split "$text\n$message" \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] && $pin ni $seen} {
      lappend pins $pin
    }
  }
  if {$attempt >= 4 || ![llength $pins]} {
    error "route fix: detailed route stopped on attempt $attempt: $message"
  }
  foreach pin $pins {
    lappend seen $pin
    set instance [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$instance eq "NULL"} {
      error "route fix: no instance for pin $pin"
    }
    foreach iterm [$instance getITerms] {
      incr ripped [rip_up [$iterm getNet]]
    }
    puts "route fix: $pin had no access point; its instance's nets lose their wires"
  }
}
check_antennas
puts "route fix: round $round, [llength $changed] cells new or resized, $ripped nets routed again in $attempt detailed routes; before, $before"
save_stage route_fix
