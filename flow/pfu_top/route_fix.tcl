# REPAIR ON THE ROUTED TOP
# The repairs of the route stage work on global-route estimates. On the
# routed and extracted top of route-5, hold missed by 10.5 ps at FF on scan
# hops, and a net that the incremental global route sent round a detour
# broke the slew limit. This stage repairs slew, capacitance and hold on the
# routed database's own parasitics, legalizes only the new and resized cells,
# takes the wires off every net whose pins changed, and routes those nets
# again with the rest in place. Each round runs in two sessions: the first
# extracts, writes the SPEF and counts the slew and capacitance misses on it,
# and saves nothing, since extraction drops the router's patches; the second
# reads that SPEF and makes the changes. In route-6 one round left 29 slew
# misses, because the new nets had no extracted wires, so the rounds repeat
# until an extraction finds none (level.mk).
set fix_hold_margin 5.0                   ;# ps, at both corners
set fix_threads 8
set fix_iterations 20
set fix_attempts 4                        ;# detailed routes, each after DRT-1231
set routing_adjustment 0.10               ;# as in the route stage
source flow/pfu_top/setup.tcl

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
}

proc figures {} {
  return [format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# SLEW MISSES
# Pins over a slew limit: the kit cells' pins by their Liberty, and the
# partitions' input pins, which have no limit in their Liberty but whose
# budgets assume a kit driver, by the same figure.
set library_slew_limit 320                ;# ps, the kit's default_max_transition
proc slew_miss_pins {target} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins [get_pins $name]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins [$inst getName]/*] {
      if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $target} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# HOLD BUFFERS WITHOUT A USE
# The route stage repairs hold on global-route estimates, and the routed
# balance then moves the arrivals: on route-13's final top 761 of its 853
# hold buffers each kept 6 ps of hold without their own delay, and the two on
# each replay ready input cost the flat setup 46 ps at SS. A hold buffer
# comes out where every path through it keeps the recovery margin at both
# corners once its own delay is gone, its loads move to its input net, and
# that net is routed again. The extraction lists them in func, most spare
# first, each judged with the ones before it taken out in memory; the
# removal session drops those that shift needs at FF; the repair session
# judges the rest again once the clock balance is in, and its hold repair
# mends what the new wires take.
set recovery_margin 8.0                   ;# ps, at both corners
set recovery_list $build_dir/reports/route_fix_recovery.txt

# The hold slack in ps that the paths through a hold buffer would keep
# without its delay, at each loaded corner. In func a load without a timed
# path gives -1e6, since that buffer serves shift; in shift such a load sets
# no bound. A session with one corner loaded has no scene names.
proc hold_spare_ps {name corners {untimed -1e6}} {
  set inst [[ord::get_db_block] findInst $name]
  set output [[$inst findITerm Y] getNet]
  if {[$output getBTerms] ne ""} {
    return -1e6
  }
  set spare 1e6
  foreach corner $corners {
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
      set paths [find_timing_paths -path_delay min -through $load {*}$scene -group_path_count 1]
      if {![llength $paths]} {
        set spare [expr {min($spare, $untimed)}]
        continue
      }
      foreach path $paths {
        set from ""
        set to ""
        foreach point [get_property $path points] {
          set pin [get_full_name [get_property $point pin]]
          if {$pin eq "$name/A"} { set from [get_property $point arrival] }
          if {$pin eq "$name/Y"} { set to [get_property $point arrival] }
        }
        if {$from eq "" || $to eq ""} {
          return -1e6
        }
        set spare [expr {min($spare, [get_property $path slack] - ($to - $from))}]
      }
    }
  }
  return $spare
}

proc remove_hold_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $input
}

proc hold_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Names in order, each taken out in memory once it keeps the margin.
proc recover_in_memory {names corners {untimed -1e6}} {
  set taken {}
  foreach name $names {
    if {[hold_spare_ps $name $corners $untimed] >= $::recovery_margin} {
      remove_hold_buffer $name
      lappend taken $name
    }
  }
  return $taken
}

# FIRST SESSION: PARASITICS AND MISSES
# The misses are counted with the scan case lifted, as repair sees them.
if {$::env(ROUTE_FIX_STEP) eq "extract"} {
  open_stage $input {ss ff}
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_extracted $spef
  unset_case_analysis [get_ports {scan_en test_mode}]
  set partition_misses 0
  foreach pin [slew_miss_pins $library_slew_limit] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      incr partition_misses
    }
  }
  set misses [expr {[sta::max_slew_violation_count] + $partition_misses + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  # Hold under the repair's margin is a miss too. Without it the stage ended
  # on an extraction at +1.0 ps, the inputs of slice 2 at +0.4 ps at FF in
  # the final report and -1.0 ps flat in shift (route-10's first run).
  set hold_short [llength [find_timing_paths -path_delay min -slack_max $fix_hold_margin \
    -group_path_count 10000 -endpoint_path_count 1]]
  incr misses $hold_short
  puts "route fix: round $round, $input extracted, [figures], $partition_misses partition pins over the slew limit, $hold_short endpoints under the $fix_hold_margin ps hold margin"
  set handle [open $build_dir/reports/route_fix_misses.txt w]
  puts $handle $misses
  close $handle

  set spares {}
  foreach name [hold_buffers] {
    lappend spares [list [hold_spare_ps $name {ss ff}] $name]
  }
  set ordered {}
  foreach pair [lsort -real -decreasing -index 0 $spares] {
    if {[lindex $pair 0] >= $recovery_margin} {
      lappend ordered [lindex $pair 1]
    }
  }
  set taken [recover_in_memory $ordered {ss ff}]
  set handle [open $recovery_list w]
  foreach name $taken {
    puts $handle $name
  }
  close $handle
  puts "route fix: round $round, [llength $taken] of [llength $spares] hold buffers keep the $recovery_margin ps recovery margin in func without their delay, then [figures]"
  exit
}

# RESET REMOVAL IN SHIFT
# In shift the resets are clocked inputs. The clk reset synchronizer's flops
# stand on a leaf 47 ps after the register that sign-off counted the budgets
# from, and their removal check missed by 18.2 ps at FF (route-8 sign-off).
# The repair session reads only the functional constraints, which hold rst_n
# by a false path, so a session of its own reads the shift constraints at FF,
# the corner of the miss, tries delay buffers ahead of each reset pin that
# misses, in memory, and lists how many each pin needs. The repair session
# puts them in next to their flops. The port budgets count from the register
# nearest the mean arrival, which this session picks from its own corner: on
# the same pin it read +11.0 ps where sign-off read -18.2 ps, so the margin
# covers that difference.
set removal_margin 40.0                   ;# ps
set removal_buffer BUFx2_ASAP7_75t_L
# Each buffer adds only 5 ps or so at FF: on the route-9 clock stage the
# reset synchronizer's first stage went from -3.1 to 28.8 ps with six.
set removal_buffers_max 12
set removal_list $build_dir/reports/route_fix_removal.txt

proc delay_ahead_of {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $output
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  lassign [[$iterm getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return [$cell findITerm A]
}

proc removal_slack_ps {pin} {
  set worst 1.0
  foreach end [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack])}]
  }
  return [expr {$worst * 1e12}]
}

if {$::env(ROUTE_FIX_STEP) eq "removal"} {
  open_stage $input ff
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints shift
  set_propagated_clock [all_clocks]
  # OpenSTA leaves recovery and removal out unless asked.
  set ::sta_recovery_removal_checks_enabled 1

  set handle [open $recovery_list]
  set listed [split [string trim [read $handle]] \n]
  close $handle
  set taken [recover_in_memory $listed ff 1e6]
  set handle [open $recovery_list w]
  foreach name $taken {
    puts $handle $name
  }
  close $handle
  puts "route fix: round $round, [llength $taken] of [llength $listed] hold buffers keep the $recovery_margin ps recovery margin in shift at ff too"

  set trials 0
  # Names first: the path ends go stale once a buffer goes in.
  set names {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $removal_margin] {
    set name [get_full_name [$end pin]]
    if {([string match */RESETN $name] || [string match */SETN $name]) && $name ni $names} {
      lappend names $name
    }
  }
  set needs {}
  foreach name $names {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set slack [removal_slack_ps [get_pins $name]]
    set count 0
    while {$slack < $removal_margin} {
      if {$count == $removal_buffers_max} {
        error "route fix: $name still at [format %.1f $slack] ps of removal after $count delay buffers"
      }
      set iterm [delay_ahead_of $iterm $removal_buffer route_fix_removal_trial_[incr trials]]
      incr count
      set slack [removal_slack_ps [get_pins $name]]
    }
    lappend needs [list $name $count]
    puts [format "route fix: %s needs %d delay buffers for removal in shift, %.1f ps then" $name $count $slack]
  }
  set handle [open $removal_list w]
  foreach need $needs {
    puts $handle $need
  }
  close $handle
  puts "route fix: round $round, [llength $needs] reset pins short of removal in shift"
  exit
}

# CLOCK BALANCE ON ROUTED WIRES
# The clock stage balances on placement estimates. Routed, the partitions'
# clock pins came 35.5 ps apart at SS (151.9 to 187.4 ps), with 62 to 104 ps
# of slew at the slices' pins from one BUFx24 over 57 um each, and the port
# groups 25.6 ps after the top's registers (route-9). Flat timing then missed
# hold from link inputs by 19.5 ps, since its budgets count from the mean
# over every register, 23 ps earlier than the top's own. This session reads
# the extracted SPEF at SS and lists delay buffers for each partition pin,
# so that its registers arrive with the top's (pin arrival plus the latency
# behind the pin that the partition's view gives), and for each port group,
# so that it arrives at the top's mean. Every partition pin gets at least one
# buffer beside it, so that no pin hangs on the far end of a branch wire;
# the clock stage puts that buffer in, and a pin found without one here gets
# it as a step.
set clock_tolerance 10.0                  ;# ps at ss
set clock_step_master BUFx2_ASAP7_75t_L
set clock_step_estimate 21.0              ;# ps at ss, a BUFx2 beside a pin (route-9, u_log)
set clock_leaf_reach 5.0                  ;# um from a pin to the buffer beside it
set clock_pin_masters {BUFx12_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L}
set clock_list $build_dir/reports/route_fix_clock.txt

# With one corner loaded, the session names it itself.
proc arrival_ps {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    return [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
  error "route fix: no clock arrival at $name"
}

proc partition_pin_latency_ps {master} {
  set file $::views_dir/$master/views/${master}_ss.latency.txt
  if {![file readable $file]} {
    error "route fix: $file is missing, so the latency behind the clock pin is unknown"
  }
  set handle [open $file]
  set found [regexp {clock pin latency ([0-9.]+) ps} [read $handle] -> latency]
  close $handle
  if {!$found} {
    error "route fix: no clock pin latency in $file"
  }
  return $latency
}

# The delay buffers in front of a pin, nearest first: each a buffer of the
# given masters whose output drives that one pin alone.
proc chain_ahead {iterm reach {masters ""}} {
  if {$masters eq ""} {
    set masters [list $::clock_step_master]
  }
  set chain {}
  lassign [$iterm getAvgXY] found pin_x pin_y
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $masters} {
      break
    }
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    lassign [[$driver getInst] getLocation] x y
    if {$loads != 1 || [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] > $reach} {
      break
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return $chain
}

# Delay per buffer of a chain as routed, or the estimate without one.
proc chain_step_ps {chain end} {
  if {![llength $chain]} {
    return $::clock_step_estimate
  }
  set first [arrival_ps [[lindex $chain end] getName]/A]
  return [expr {([arrival_ps $end] - $first) / [llength $chain]}]
}

# The register tree's delay buffer that the clk port drives.
set register_step_master BUFx12_ASAP7_75t_SL
set register_step_estimate 19.4           ;# ps at ss, one of the clock stage's register delay buffers
proc register_chain_head {} {
  set found {}
  foreach iterm [[port_net [ord::get_db_block] clk] getITerms] {
    if {[$iterm isInputSignal] && [string match clock_register_delay_* [[$iterm getInst] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "route fix: the clk port drives [llength $found] register delay buffers"
  }
  return [lindex $found 0]
}

if {$::env(ROUTE_FIX_STEP) eq "clock"} {
  open_stage $input ss
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure clk] clock pins means
  set registers_mean [expr {1e12 * [lindex [dict values $means] 0]}]
  set changes {}

  # Partition pins. The clock stage puts a buffer beside each pin, and the
  # steps of this session go in ahead of that chain, so that a BUFx2 never
  # drives a partition's pin: one there took 56 ps with 71 ps of slew
  # (route-12). Only those steps can come out again. A partition that stays
  # late without them delays the top's register tree instead, by a buffer
  # ahead of its first delay buffer at the clk port, and the other pins are
  # then counted against the later mean. Routed, the left branch brought
  # slices 0 and 1 21 ps after slices 2 and 3 where the clock stage's
  # estimate had them within 2 ps (route-13's first route fix).
  set entries {}
  set register_steps 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $partitions} continue
    set name [$inst getName]/clk
    set chain [chain_ahead [$inst findITerm clk] $clock_leaf_reach $clock_pin_masters]
    set removable 0
    foreach buffer [lreverse $chain] {
      if {[[$buffer getMaster] getName] ne $clock_step_master || [string match clock_partition_* [$buffer getName]]} break
      incr removable
    }
    set arrival [arrival_ps $name]
    set registers [expr {$arrival + [partition_pin_latency_ps $master]}]
    lappend entries [list $name $arrival $registers $chain $removable]
    set late [expr {$registers - $registers_mean - $removable * $clock_step_estimate - $clock_tolerance}]
    if {$late > 0} {
      set register_steps [expr {max($register_steps, int(ceil($late / $register_step_estimate)))}]
    }
  }
  set target [expr {$registers_mean + $register_steps * $register_step_estimate}]
  if {$register_steps} {
    set head [register_chain_head]
    puts [format "route fix: %d register delay buffers ahead of %s, the top's registers from %.1f to about %.1f ps at ss" \
      $register_steps [$head getName] $registers_mean $target]
    lappend changes [list register [$head getName] $register_steps]
  }
  foreach entry $entries {
    lassign $entry name arrival registers chain removable
    set count [expr {round(($target - $registers) / $clock_step_estimate)}]
    if {abs($target - $registers) <= $clock_tolerance} {
      set count 0
    }
    if {![llength $chain]} {
      set count [expr {max(1, $count)}]
    }
    set count [expr {max($count, -$removable)}]
    puts [format "route fix: %s at %.1f ps, registers %.1f ps against the top's %.1f ps at ss, %d buffers beside it, %+d" \
      $name $arrival $registers $target [llength $chain] $count]
    if {$count != 0} {
      lappend changes [list pin $name $count]
    }
  }

  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_port_group_[0-9]+$} [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [arrival_ps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set arrival [expr {[tcl::mathop::+ {*}$loads] / [llength $loads]}]
    set chain [chain_ahead [$inst findITerm A] 1e9]
    set step [chain_step_ps $chain [$inst getName]/A]
    set count [expr {round(($registers_mean - $arrival) / $step)}]
    if {abs($registers_mean - $arrival) <= $clock_tolerance} {
      set count 0
    }
    set count [expr {max($count, -[llength $chain])}]
    puts [format "route fix: %s, %d registers at %.1f ps against the top's %.1f ps at ss, %d delay buffers of %.1f ps, %+d" \
      [$inst getName] [llength $loads] $arrival $registers_mean [llength $chain] $step $count]
    if {$count != 0} {
      lappend changes [list group [$inst getName] $count]
    }
  }

  set handle [open $clock_list w]
  foreach change $changes {
    puts $handle $change
  }
  close $handle
  puts "route fix: round $round, [llength $changes] clock pins and port groups to balance"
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
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# SLEW ON EXTRACTED WIRES
# repair_design finds no estimate for the routed wires in this session and
# falls back on wire load (EST-0027). On the route-8 preview it counted the
# extraction's 10 misses and changed no cell. Misses are mended here on the
# extracted wires instead, against a target 10% under the limit, since their
# nets are routed again. A driver whose own output slew is most of the miss
# is sized up one drive step a pass. A long wire that a strong driver cannot
# carry gets repeaters at most 100 um apart on the straight line to its far
# loads: the scan inputs from the left edge reach slices 2 and 3 over 330 um,
# and one repeater halfway left 364 ps at the pin (route-8). The scan case is
# lifted, as in the first session's count.
set slew_target 288                       ;# ps, 90% of the limit
set slew_passes 4
set repeater_spacing 100.0                ;# um
set repeater_master BUFx4f_ASAP7_75t_L

# The next drive of the same cell family and threshold voltage.
proc stronger_master {master} {
  if {![regexp {^(.+)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> family drive fast suffix]} {
    return NULL
  }
  set own_key [expr {$drive + ($fast eq "f" ? 0.5 : 0)}]
  set best NULL
  set best_key 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp {^(.+)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> other_family other other_fast other_suffix]
          || $other_family ne $family || $other_suffix ne $suffix} {
        continue
      }
      set key [expr {$other + ($other_fast eq "f" ? 0.5 : 0)}]
      set barred 0
      foreach pattern $::dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred && $key > $own_key && $key < $best_key} {
        set best $candidate
        set best_key $key
      }
    }
  }
  return $best
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point moved out of any partition, memory or sensor that covers it.
proc free_point {x y} {
  set margin [ord::microns_to_dbu 2.0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set exits [list \
      [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
    set core [[ord::get_db_block] getCoreArea]
    foreach exit [lsort -real -index 0 $exits] {
      lassign $exit distance exit_x exit_y
      if {$exit_x > [$core xMin] && $exit_x < [$core xMax] && $exit_y > [$core yMin] && $exit_y < [$core yMax]} {
        return [free_point $exit_x $exit_y]
      }
    }
  }
  return [list $x $y]
}

proc insert_repeaters {net loads master name} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    set box [[$net get1stBTerm] getBBox]
    set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set from [pin_point $driver]
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [pin_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign $from from_x from_y
  set to_x [expr {$sum_x / [llength $loads]}]
  set to_y [expr {$sum_y / [llength $loads]}]
  set length [ord::dbu_to_microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
  set segments [expr {max(2, int(ceil($length / $::repeater_spacing)))}]

  # From the far end back to the driver, each repeater takes the loads of the
  # one before it.
  for {set index [expr {$segments - 1}]} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / $segments}]
    lassign [free_point [expr {round($from_x + ($to_x - $from_x) * $fraction)}] \
      [expr {round($from_y + ($to_y - $from_y) * $fraction)}]] x y
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set loads [list [$cell findITerm A]]
    puts [format "route fix: repeater %s_%d on %s at (%.1f, %.1f), %d of %d segments over %.0f um" $name $index \
      [$net getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $index $segments $length]
  }
}

unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition $slew_target [current_design]
set sized 0
set repeated_nets 0
set removal_buffers 0
for {set pass 1} {$pass <= $slew_passes} {incr pass} {
  set done_nets {}
  set changed_now 0
  foreach pin [slew_miss_pins $slew_target] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getName] in $done_nets} {
      continue
    }
    lappend done_nets [$net getName]

    # Loads over the target and the driver's own share of the slew.
    set loads {}
    set worst 0.0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
        if {$slew > $slew_target} {
          lappend loads $load
        }
        set worst [expr {max($worst, $slew)}]
      }
    }
    set driver [$net getFirstOutput]
    set own 0.0
    set stronger NULL
    if {$driver ne "NULL" && $driver ne "" && ![[[$driver getInst] getMaster] isBlock]} {
      set own [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slew_max]
      set stronger [stronger_master [[$driver getInst] getMaster]]
    }

    if {$stronger ne "NULL" && $own >= 0.6 * $worst} {
      puts "route fix: [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] to [$stronger getName]"
      replace_cell [[$driver getInst] getName] [$stronger getName]
      incr sized
      incr changed_now
    } elseif {[llength $loads]} {
      insert_repeaters $net $loads $repeater_master route_fix_repeater_${round}_$repeated_nets
      incr repeated_nets
      incr changed_now
    }
  }
  if {$changed_now == 0} {
    break
  }
}
puts "route fix: $sized drive steps and repeaters on $repeated_nets nets for slew, [llength [slew_miss_pins $slew_target]] pins still over $slew_target ps before routing"
set_max_transition $library_slew_limit [current_design]
read_constraints func
set_propagated_clock [all_clocks]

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

# Clock balance, as the session above listed it. A buffer added at a
# partition pin stands just outside the partition's edge; one taken out of a
# chain leaves its input net to drive the next.
proc pin_side_point {iterm} {
  lassign [pin_point $iterm] x y
  set box [[$iterm getInst] getBBox]
  set gap [ord::microns_to_dbu 1.5]
  if {$y >= [$box yMax] - $gap} {
    return [list $x [expr {[$box yMax] + $gap}]]
  }
  if {$y <= [$box yMin] + $gap} {
    return [list $x [expr {[$box yMin] - $gap - [ord::microns_to_dbu 0.27]}]]
  }
  if {$x <= [$box xMin] + $gap} {
    return [list [expr {[$box xMin] - $gap - [ord::microns_to_dbu 1.0]}] $y]
  }
  return [list [expr {[$box xMax] + $gap}] $y]
}

proc add_step_ahead {iterm name x y {master ""}} {
  if {$master eq ""} {
    set master $::clock_step_master
  }
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::clock_nets $net
}

proc remove_step {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  rip_up $output
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend ::clock_nets $input
}

set clock_nets {}
set clock_changes 0
set handle [open $clock_list]
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line kind name count
  if {$kind eq "register"} {
    set head [$block findInst $name]
    lassign [$head getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      add_step_ahead [$head findITerm A] clock_register_delay_route_${round}_$index $x $y $register_step_master
    }
    incr clock_changes $count
    puts "route fix: clock register tree, [format %+d $count] delay buffers ahead of $name"
    continue
  }
  if {$kind eq "pin"} {
    set pin [sta::sta_to_db_pin [get_pins $name]]
    set chain [chain_ahead $pin $clock_leaf_reach $clock_pin_masters]
    if {[llength $chain]} {
      set iterm [[lindex $chain end] findITerm A]
      lassign [[lindex $chain end] getLocation] x y
    } else {
      set iterm $pin
      lassign [pin_side_point $iterm] x y
    }
  } else {
    set iterm [[$block findInst $name] findITerm A]
    set chain [chain_ahead $iterm 1e9]
    lassign [[$iterm getInst] getLocation] x y
  }
  for {set index 0} {$index < $count} {incr index} {
    if {$kind eq "pin"} {
      add_step_ahead $iterm clock_pin_[regsub -all {\W} $name _]_${round}_$index $x $y
    } else {
      add_step_ahead $iterm ${name}_delay_${round}_$index $x $y
    }
  }
  # A chain loses buffers from the end away from its pin.
  for {set index 0} {$index < -$count} {incr index} {
    remove_step [lindex $chain end-$index]
  }
  incr clock_changes [expr {abs($count)}]
  puts "route fix: clock $kind $name, [format %+d $count] delay buffers"
}
close $handle

# Delay buffers for removal in shift, as the session above found them.
set handle [open $removal_list]
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name count
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  for {set index 0} {$index < $count} {incr index} {
    set iterm [delay_ahead_of $iterm $removal_buffer route_fix_removal_${round}_[incr removal_buffers]]
  }
  puts "route fix: $count delay buffers ahead of $name"
}
close $handle

# Hold buffers without a use, judged again with the clock balance in.
set handle [open $recovery_list]
set listed [split [string trim [read $handle]] \n]
close $handle
# The input net loses its wires at once, since a later removal can take
# that net away.
set recovered 0
foreach name $listed {
  if {[hold_spare_ps $name {ss ff}] >= $recovery_margin} {
    rip_up [remove_hold_buffer $name]
    incr recovered
  }
}
puts "route fix: $recovered of [llength $listed] listed hold buffers taken out, then [figures]"

repair_timing -hold -hold_margin $fix_hold_margin -max_buffer_percent 5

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


set ripped 0
foreach net $clock_nets {
  incr ripped [rip_up $net]
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    incr ripped [rip_up [$iterm getNet]]
  }
}
global_connect
global_route -end_incremental

# DETAILED ROUTE
# The router can stop on a pin that it finds no access point for, on a net
# that was not touched (DRT-1231). That pin's net and the nets of its
# instance lose their wires too, and the route runs again.
set_thread_count $fix_threads
proc access_failures {log seen} {
  set pins {}
  if {[file readable $log]} {
    set handle [open $log]
    foreach line [split [read $handle] \n] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] && $pin ni $seen} {
        lappend pins $pin
      }
    }
    close $handle
  }
  return $pins
}

set seen {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build_dir/reports/route_fix.drc.rpt \
      -droute_end_iter $fix_iterations -verbose 1} message]} {
    break
  }
  set pins [access_failures $log $seen]
  if {$attempt >= $fix_attempts || ![llength $pins]} {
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
