# LAST ECO ON THE ROUTED TOP
# After the timing ECO, on the routed database, for what route-15's sign-off
# and own checks found and the earlier stages leave:
#
# - Clock-pin slew at TT. The clock stage puts a leaf repeater half-way
#   between a leaf buffer and its far registers, and then hangs it a level
#   higher in the tree for balance without placing it again. Route-15's
#   clock_leaf_repeater_9 so stood 45 um from its new driver and 71 um from
#   its one register, whose clock pin read 60.4 ps at TT against the 60 ps
#   limit. A driver of a clock pin over the target moves to the midpoint
#   between its own driver and its loads.
# - Register skew. The tree builder left one register on a net of its upper
#   tree, beside the buffers of the level below: route-15's
#   u_registers.u_count_faults.count_q[25] arrived at 335.9 ps at SS against
#   a mean of 389.6, the whole unit's skew then 82.7 ps against 70. A
#   register that arrives more than the limit below the top's median moves to
#   the nearest ungated leaf net whose registers arrive at the median.
# - Flat timing. The top alone sees each partition through its timing view,
#   and flat timing reads a few ps apart from it. The flat survey
#   (flow/pfu_top/flat_survey.tcl) lists the points where a delay at the top
#   lifts flat hold at FF, and the top hold buffers on flat setup paths under
#   the target at SS. Route-15's replay0_ready passed the top's hold buffer
#   on its way into u_slice0, which has one of its own on that input, and
#   missed flat setup by 0.1 ps; the top's buffer served only the top's own
#   register on that input. Such a buffer moves onto the branches that need
#   it, where flat hold into the partition keeps the target without it. A
#   point under the flat hold target gets a delay buffer where flat setup
#   through it keeps its target with the buffer's delay.
#
# Three sessions: FLAT_ECO_STEP=extract writes the netlist, the SPEF and the
# clock pins over the slew target at TT; the flat survey runs in sta on them
# (level.mk); FLAT_ECO_STEP=repair makes the changes and routes the changed
# nets again; FLAT_ECO_STEP=check extracts the result and reports it.
set eco_slew_target 55.0                  ;# ps at TT, under sign-off's 60
set eco_early_limit 30.0                  ;# ps before the top registers' median at SS
set eco_leaf_tolerance 10.0               ;# ps, a leaf's mean against the median
set eco_leaf_reach 40.0                   ;# um from a register to a leaf buffer
set eco_flat_hold_target 5.0              ;# ps at FF, flat
set eco_flat_hold_margin 3.0              ;# ps, for the reference register and new wires
set eco_flat_setup_target 10.0            ;# ps at SS, flat
set eco_flat_setup_margin 3.0             ;# ps
set eco_step_setup 25.0                   ;# ps at SS, a BUFx2 and its wire
set eco_top_hold_margin 5.0               ;# ps at FF, the top alone, as in its routed repair
set eco_buffer BUFx2_ASAP7_75t_L
set eco_threads 8
set eco_iterations 20
set eco_attempts 4                        ;# detailed routes, each after DRT-1231
set routing_adjustment 0.10               ;# as in the route stage
source flow/pfu_top/setup.tcl
source flow/lib/tree.tcl

set step $::env(FLAT_ECO_STEP)
set input $::env(FLAT_ECO_INPUT)
set spef $build_dir/reports/flat_eco_input.spef
set slew_list $build_dir/reports/flat_eco_slew.txt

proc extract_and_read {spef corners} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  # A session with one corner has no corner names.
  if {[llength $corners] == 1} {
    read_spef $spef
  } else {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
}

# Clock pins of the kit registers and of the macros, with their slew in ps
# (properties come in the Liberty's unit).
proc clock_pin_slews {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    lappend found [list [get_full_name $pin] [get_property $pin slew_max]]
  }
  return [lsort -real -decreasing -index 1 $found]
}

# The rising edge's arrival at SS at each kit register clocked by clk, at the
# top's own level: the partitions are views here.
proc top_register_arrivals {} {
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
  return [lsort -real -index 0 $arrivals]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc spread_line {arrivals} {
  set values [lmap pair $arrivals {lindex $pair 0}]
  return [format "top registers from %.1f to %.1f ps at SS, median %.1f ps" \
    [lindex $values 0] [lindex $values end] [median $values]]
}

# The netlist for the flat survey, with the port-named nets that the finish
# stage renames renamed here too, so that no net joins a port it is not on.
proc write_survey_netlist {file} {
  set block [ord::get_db_block]
  foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
      $net rename [string map {[ _ ] _} [$port getName]]tie
    }
  }
  write_verilog $file
}

if {$step eq "extract"} {
  open_stage $input tt
  extract_and_read $spef tt
  write_survey_netlist $build_dir/reports/flat_eco_input.v
  set over 0
  set handle [open $slew_list w]
  foreach pair [clock_pin_slews] {
    lassign $pair name slew
    if {$slew > $eco_slew_target} {
      puts $handle [list $name [format %.2f $slew]]
      incr over
    }
  }
  close $handle
  set worst [lindex [clock_pin_slews] 0]
  puts [format "flat eco: extracted %s; worst clock-pin slew at TT %.1f ps at %s, %d pins over %.1f ps" \
    $input [lindex $worst 1] [lindex $worst 0] $over $eco_slew_target]
  exit
}

# The result's clock-pin slew at TT; its timing is in the final reports and
# the own checks.
if {$step eq "check"} {
  open_stage route_eco tt
  extract_and_read $build_dir/reports/flat_eco_check.spef tt
  set slews [clock_pin_slews]
  set over 0
  foreach pair $slews {
    if {[lindex $pair 1] > $eco_slew_target} { incr over }
  }
  set worst [lindex $slews 0]
  puts [format "flat eco: after, worst clock-pin slew at TT %.1f ps at %s, %d pins over %.1f ps" \
    [lindex $worst 1] [lindex $worst 0] $over $eco_slew_target]
  exit
}

# REPAIR
if {$step ne "repair"} {
  error "flat eco: FLAT_ECO_STEP is extract, repair or check, not $step"
}
open_stage $input {ss ff}
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc figures {} {
  return [format "setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
set before [figures]
puts "flat eco: before, $before"

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set moved {}                              ;# instances placed anew
set touched {}                            ;# nets that lose their wires

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

proc iterm_of {name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {$iterm eq "" || $iterm eq "NULL"} {
    error "flat eco: no pin $name in the database"
  }
  return $iterm
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# A buffer of the given master ahead of one load, on the load's side of its
# net, at a point in dbu.
proc buffer_ahead {iterm master name x y} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  $iterm disconnect
  $iterm connect $output
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::touched $net $output
  return $cell
}

# A point outside the instance, beside one of its pins: partition pins sit
# on the partition's edge.
proc outside_point {iterm} {
  lassign [pin_xy $iterm] x y
  set box [[$iterm getInst] getBBox]
  set gap [ord::microns_to_dbu 2.0]
  set sides [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
  return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}

# 1. CLOCK-PIN SLEW AT TT
set slew_moves 0
set handle [open $slew_list]
set entries [split [string trim [read $handle]] \n]
close $handle
foreach entry $entries {
  if {$entry eq ""} continue
  lassign $entry name slew
  set sink [iterm_of $name]
  set net [$sink getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "flat eco: $name at $slew ps has no buffer to move"
    continue
  }
  set repeater [$driver getInst]
  if {[$repeater getName] in $moved} continue
  set upper [net_driver [[$repeater findITerm A] getNet]]
  if {$upper eq ""} {
    puts "flat eco: [$repeater getName] has no driver to measure from"
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads [net_loads $net]
  foreach load $loads {
    lassign [pin_xy $load] x y
    incr sum_x $x
    incr sum_y $y
  }
  set load_x [expr {$sum_x / [llength $loads]}]
  set load_y [expr {$sum_y / [llength $loads]}]
  lassign [pin_xy $upper] upper_x upper_y
  lassign [$repeater getLocation] old_x old_y
  set new_x [expr {($upper_x + $load_x) / 2}]
  set new_y [expr {($upper_y + $load_y) / 2}]
  set now [um [expr {abs($old_x - $load_x) + abs($old_y - $load_y)}]]
  set then [um [expr {abs($new_x - $load_x) + abs($new_y - $load_y)}]]
  if {$then > $now - 5.0} {
    puts [format "flat eco: %s at %s ps stays, %.1f um from its loads and %.1f at the midpoint" [$repeater getName] $slew $now $then]
    continue
  }
  $repeater setLocation $new_x $new_y
  lappend moved [$repeater getName]
  lappend touched [[$repeater findITerm A] getNet] $net
  incr slew_moves
  puts [format "flat eco: %s (%s) moved from (%.1f, %.1f) to (%.1f, %.1f), %.1f um from its %d loads where it stood %.1f, for %s at %s ps at TT" \
    [$repeater getName] [[$repeater getMaster] getName] [um $old_x] [um $old_y] [um $new_x] [um $new_y] $then [llength $loads] $now $name $slew]
}

# 2. EARLY REGISTERS
# A leaf net is one whose driver is a buffer and whose loads are all kit
# registers; an ungated one has no clock gate up its chain.
proc ungated {iterm} {
  foreach node [clock_chain $iterm] {
    if {[string match ICG* [[$node getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set arrivals [top_register_arrivals]
set middle [median [lmap pair $arrivals {lindex $pair 0}]]
puts "flat eco: before, [spread_line $arrivals]"
set by_net [dict create]
foreach pair $arrivals {
  lassign $pair arrival iterm
  dict lappend by_net [[$iterm getNet] getName] $arrival
}
set leaves {}
dict for {name values} $by_net {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {[llength [net_loads $net]] != [llength $values]} continue
  if {![ungated $driver]} continue
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {abs($mean - $middle) > $eco_leaf_tolerance} continue
  lappend leaves [list $net $driver $mean]
}
set rehung 0
foreach pair $arrivals {
  lassign $pair arrival iterm
  if {$arrival >= $middle - $eco_early_limit} break
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {![ungated $iterm]} {
    puts [format "flat eco: %s at %.1f ps is gated, no leaf taken" $name $arrival]
    continue
  }
  lassign [pin_xy $iterm] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver mean
    lassign [pin_xy $driver] driver_x driver_y
    set distance [um [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    if {$distance <= $eco_leaf_reach && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $net $mean]
    }
  }
  if {$best eq ""} {
    puts [format "flat eco: %s at %.1f ps, no ungated leaf within %.0f um at the median %.1f ps" $name $arrival $eco_leaf_reach $middle]
    continue
  }
  lassign $best distance net mean
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend touched $old $net
  incr rehung
  puts [format "flat eco: %s at %.1f ps moved from %s to leaf %s (registers at %.1f ps, driver %.1f um away)" \
    $name $arrival [$old getName] [$net getName] $mean $distance]
}

# 3. TOP HOLD BUFFERS ON SHORT FLAT SETUP PATHS
# The survey's files: short paths and setup at SS, hold at FF, one of each
# kind a mode.
proc survey_lines {pattern} {
  set lines {}
  foreach file [glob -nocomplain $::build_dir/reports/$pattern] {
    set handle [open $file]
    lappend lines {*}[split [string trim [read $handle]] \n]
    close $handle
  }
  return $lines
}
set survey_files [glob -nocomplain $build_dir/reports/flat_survey_*.txt]
if {[llength $survey_files] != 6} {
  error "flat eco: the flat survey's six files are not all there: $survey_files"
}
set flat_through [dict create]            ;# buffer group -> worst hold over modes
set flat_points [dict create]             ;# {kind name partition} -> worst hold
set flat_setup [dict create]              ;# {kind name partition} -> worst setup
set short_buffers [dict create]           ;# buffer -> partitions of short setup endpoints
foreach line [survey_lines flat_survey_*.txt] {
  switch [lindex $line 0] {
    through {
      lassign $line - name group slack
      if {![dict exists $flat_through $name $group] || $slack < [dict get $flat_through $name $group]} {
        dict set flat_through $name $group $slack
      }
    }
    point {
      set key [lrange $line 1 3]
      set slack [lindex $line 4]
      if {![dict exists $flat_points $key] || $slack < [dict get $flat_points $key]} {
        dict set flat_points $key $slack
      }
    }
    setup {
      set key [lrange $line 1 3]
      set slack [lindex $line 4]
      if {![dict exists $flat_setup $key] || $slack < [dict get $flat_setup $key]} {
        dict set flat_setup $key $slack
      }
    }
    short {
      lassign $line - endpoint slack buffers group
      foreach buffer $buffers {
        dict lappend short_buffers $buffer $group
      }
    }
  }
}

proc hold_through_ps {pin} {
  set worst 1e6
  foreach end [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

# The buffer's delay at FF in ps, as the top times it: the early arrival at
# its output less that at its input.
proc early_delay_ps {name} {
  set rise [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
  set fall [expr {[get_property [get_pins $name/Y] arrival_min_fall] - [get_property [get_pins $name/A] arrival_min_fall]}]
  return [expr {min($rise, $fall)}]
}

# New delay buffers are named hold_flat_N, so that the reports count them
# with the other hold buffers.
set buffer_index 0
proc next_buffer_name {} {
  set block [ord::get_db_block]
  while {[$block findInst hold_flat_$::buffer_index] ne "NULL"} {
    incr ::buffer_index
  }
  return hold_flat_$::buffer_index
}

set moved_buffers 0
dict for {buffer groups} $short_buffers {
  set groups [lsort -unique $groups]
  set inst [$block findInst $buffer]
  if {$inst eq "NULL"} {
    error "flat eco: the survey's hold buffer $buffer is not in the database"
  }
  set delay [early_delay_ps $buffer]
  # The net where the buffer's branches part, through input buffers.
  set net [[$inst findITerm Y] getNet]
  while {[llength [net_loads $net]] == 1} {
    set load [lindex [net_loads $net] 0]
    set cell [$load getInst]
    if {[[$cell getMaster] isBlock] || ![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} break
    set net [[$cell findITerm Y] getNet]
  }
  # Each branch: a short path's partition goes without the delay, where flat
  # hold keeps the target; every other branch keeps it in a buffer of its
  # own where the top or flat hold needs it.
  set keep {}
  set fine 1
  foreach load [net_loads $net] {
    set cell [$load getInst]
    set load_name "[$cell getName]/[[$load getMTerm] getName]"
    if {[[$cell getMaster] isBlock]} {
      set group [$cell getName]
      set flat [expr {[dict exists $flat_through $buffer $group] ? [dict get $flat_through $buffer $group] : 1e6}]
      if {$group in $groups} {
        if {$flat - $delay < $eco_flat_hold_target} {
          puts [format "flat eco: %s stays, flat hold into %s %.1f ps less its %.1f ps is under %.1f" $buffer $group $flat $delay $eco_flat_hold_target]
          set fine 0
        }
        if {[hold_through_ps [get_pins $load_name]] - $delay < $eco_top_hold_margin} {
          puts [format "flat eco: %s stays, the top's hold into %s needs it" $buffer $group]
          set fine 0
        }
        continue
      }
      if {$flat - $delay < $eco_flat_hold_target + $eco_flat_hold_margin} {
        lappend keep $load
        continue
      }
    }
    if {[hold_through_ps [get_pins $load_name]] - $delay < $eco_top_hold_margin} {
      lappend keep $load
    }
  }
  if {!$fine} continue
  foreach load $keep {
    if {[[[$load getInst] getMaster] isBlock]} {
      lassign [outside_point $load] x y
    } else {
      lassign [[$load getInst] getLocation] x y
    }
    set name [next_buffer_name]
    buffer_ahead $load [[$inst getMaster] getName] $name $x $y
    lappend moved $name
    puts "flat eco: $name ([[$inst getMaster] getName]) ahead of [[$load getInst] getName]/[[$load getMTerm] getName], in place of $buffer there"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [net_loads $output] {
    $load disconnect
    $load connect $input
  }
  lappend touched $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr moved_buffers
  puts [format "flat eco: %s (%.1f ps at FF) taken off the path into %s; %d branches keep a buffer" $buffer $delay [join $groups ", "] [llength $keep]]
}

# 4. FLAT HOLD POINTS
set points_added 0
set points_skipped 0
dict for {key slack} $flat_points {
  if {$slack >= $eco_flat_hold_target + $eco_flat_hold_margin} continue
  lassign $key kind name partition
  if {![dict exists $flat_setup $key]} {
    error "flat eco: the setup survey has no figure for point $key"
  }
  set setup [dict get $flat_setup $key]
  if {$setup - $eco_step_setup < $eco_flat_setup_target + $eco_flat_setup_margin} {
    puts [format "flat eco: point %s %s, hold %.1f ps, left: flat setup through it %.1f ps" $kind $name $slack $setup]
    incr points_skipped
    continue
  }
  if {$kind eq "pin"} {
    set load [iterm_of $name]
    lassign [[$load getInst] getLocation] x y
  } else {
    set net [[iterm_of $name] getNet]
    set load ""
    foreach iterm [net_loads $net] {
      if {[[$iterm getInst] getName] eq $partition} {
        set load $iterm
      }
    }
    if {$load eq ""} {
      error "flat eco: $name drives no pin of $partition"
    }
    lassign [outside_point $load] x y
  }
  set cell [next_buffer_name]
  buffer_ahead $load $eco_buffer $cell $x $y
  lappend moved $cell
  incr points_added
  puts [format "flat eco: %s ahead of %s/%s, flat hold %.1f ps, flat setup through it %.1f ps" \
    $cell [[$load getInst] getName] [[$load getMTerm] getName] $slack $setup]
}
puts "flat eco: $slew_moves clock buffers moved for slew, $rehung registers moved to a leaf, $moved_buffers hold buffers taken off short setup paths, $points_added delay buffers for flat hold ($points_skipped points left for setup)"
puts "flat eco: after the changes, [figures], [spread_line [top_register_arrivals]]"

# PLACEMENT
# Only the new and the moved cells move.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $moved || ![dict exists $masters [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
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
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    lappend touched [$iterm getNet]
  }
}
set ripped 0
foreach net [lsort -unique $touched] {
  incr ripped [rip_up $net]
}
global_connect
global_route -end_incremental

# The router can stop on a pin without an access point on a net that was not
# touched (DRT-1231): that pin's instance loses the wires of its nets too, and
# the route runs again.
set_thread_count $eco_threads
set seen {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/reports/flat_eco.drc.rpt \
    -droute_end_iter $eco_iterations -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set pins {}
  foreach line [split "$text\n$message" \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] && $pin ni $seen} {
      lappend pins $pin
    }
  }
  if {$attempt >= $eco_attempts || ![llength $pins]} {
    error "flat eco: detailed route stopped on attempt $attempt: $message"
  }
  foreach pin $pins {
    lappend seen $pin
    set instance [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$instance eq "NULL"} {
      error "flat eco: no instance for pin $pin"
    }
    foreach iterm [$instance getITerms] {
      incr ripped [rip_up [$iterm getNet]]
    }
    puts "flat eco: $pin had no access point; its instance's nets lose their wires"
  }
}
check_antennas
set markers 0
set handle [open $build_dir/reports/flat_eco.drc.rpt]
foreach line [split [read $handle] \n] {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $handle
puts "flat eco: [llength $moved] cells new or moved, $ripped nets routed again in $attempt detailed routes, $markers markers left; before, $before"
save_stage route_eco
