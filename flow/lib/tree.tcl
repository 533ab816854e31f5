# LATENCY TARGET
# Mean register arrival in ps at the slow corner from the partition's clk
# pin, common to every partition so that the top balances one figure. The
# slice's balanced tree sets it and the log's root is delayed to it.
set clock_latency_target 230.0
set clock_latency_tolerance 10.0

# BALANCE STEPS
set clock_balance_buffer BUFx2_ASAP7_75t_L
set clock_balance_step 15.0               ;# ps at ss, a BUFx2 ahead of a gate or leaf
set clock_memory_lead 60.0                ;# ps at ss ahead of the registers' mean
set clock_pad_buffer BUFx4_ASAP7_75t_L    ;# a root delay drives the root buffer alone
set clock_leaf_buffer BUFx6f_ASAP7_75t_SL

# MEMORY CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# before the registers that drive them. Their clock pins are taken off before
# the tree and hung on the ungated tree after it.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property $pin is_clock]} continue
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# Nets of the tree below a root net, through buffers and inverters only.
proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

# Each memory gets a buffer of its own beside its clock pins, fed from the
# nearest net that reaches clock gates. The memory then arrives a gate and a
# gated tree ahead of the registers, which covers most of its 50 ps hold at
# no cost to its read paths. A tree leaf can end 40 um from the memory, and
# that wire alone took 50 ps, hence the buffer.
proc hang_macro_clocks {detached buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set groups [dict create]
  foreach entry $detached {
    lassign $entry iterm root_name
    dict lappend groups [[$iterm getInst] getName] $entry
  }
  set count 0
  dict for {inst_name entries} $groups {
    lassign [lindex $entries 0] first root_name
    lassign [$first getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach net [tree_nets [$block findNet $root_name]] {
      set sinks 0
      set distance 1e30
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} { incr sinks }
        lassign [[$other getInst] getLocation] x y
        set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
      if {$sinks && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no tree net under $root_name for $inst_name"
    }
    set name clock_memory_$count
    set cell [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm A] connect $best
    [$cell findITerm Y] connect $net
    foreach entry $entries {
      [lindex $entry 0] connect $net
    }
    $cell setLocation $pin_x $pin_y
    $cell setPlacementStatus PLACED
    puts [format "clock: %s on %s through %s, %.1f um from the net's nearest pin" \
      $inst_name [$best getName] $name [ord::dbu_to_microns $best_distance]]
    incr count
  }
}

# MEMORY LEAD
# The memories' inputs need 50 ps of hold at every corner, more than a
# register's, and their read paths have time to spare. Each memory buffer
# moves up the tree a level at a time until the memory leads the registers'
# mean by the given figure, so that its inputs need few hold buffers.
proc pin_arrival_ps {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  sta::worst_slack_cmd max
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    return [expr {1e12 * [dict get $corners $corner]}]
  }
  error "clock: no clock arrival at [$iterm getInst] [[$iterm getMTerm] getName]"
}

proc lead_macro_clocks {corner lead_ps levels} {
  set block [ord::get_db_block]
  set mean [clock_mean_ps $corner]
  foreach cell [$block getInsts] {
    if {![string match clock_memory_* [$cell getName]]} continue
    set load ""
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set load $iterm }
    }
    for {set level 0} {$level < $levels} {incr level} {
      set arrival [pin_arrival_ps $load $corner]
      if {$mean - $arrival >= $lead_ps} break
      set input [$cell findITerm A]
      set driver ""
      foreach other [[$input getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
    }
    puts [format "clock: %s leads the registers by %.1f ps at %s after %d moves" \
      [[$load getInst] getName] [expr {$mean - [pin_arrival_ps $load $corner]}] $corner $level]
  }
}

# DELAY BUFFERS
# A buffer placed at a point that takes over the given loads of a clock net,
# or every load when none is given.
proc insert_delay_buffer {net buffer name x y {loads {}}} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  if {$loads eq {}} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  estimate_parasitics -placement
  return $output
}

# Mean arrival in ps at one corner over the registers whose clock net's name
# passes a test, and over all the others.
proc split_means {corner test} {
  lassign [::clock_arrival::measure clk] clock pins means
  set inside {}
  set outside {}
  dict for {pin corners} $pins {
    if {[{*}$test [get_full_name [$pin net]]]} {
      lappend inside [dict get $corners $corner]
    } else {
      lappend outside [dict get $corners $corner]
    }
  }
  set average {{values} {expr {[llength $values] ? 1e12 * [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}}}
  return [list [apply $average $inside] [apply $average $outside] [llength $inside]]
}

# BALANCE THROUGH THE GATES
# The tree builder balances each net that it is given on its own, so the
# registers of a small gate arrive well before those of a gated tree, and
# the gated trees differ by their depth. Each pass gives the highest driver
# whose registers all still arrive a step or more before the target a delay
# buffer ahead of its input, and moves a gate whose registers arrive a step
# late onto the net above its driver, in the first pass only, since each
# move loads the upper tree. A driver of registers alone is judged by their
# mean.
proc clock_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} break
    lappend chain $driver
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return $chain
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# A tree buffer that drives several gates directly takes their common delay
# ahead of it, one buffer that always toggles in place of one for each gate.
proc drives_gates {node count} {
  set gates 0
  foreach iterm [[[$node findITerm [expr {[string match ICG* [[$node getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 0 }
      incr gates
    }
  }
  return [expr {$gates >= $count}]
}

proc balance_through_gates {corner target_ps step_ps buffer passes {gate_group 4} {move_gates 1}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set added 0
  set moved 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    lassign [::clock_arrival::measure clk] clock pins means
    set needs [dict create]
    set parent [dict create]
    set leaf [dict create]
    set above_gate [dict create]
    dict for {pin corners} $pins {
      set need [expr {$target_ps - [dict get $corners $corner] * 1e12}]
      set chain [clock_chain [sta::sta_to_db_pin $pin]]
      if {![llength $chain]} continue
      dict set leaf [lindex $chain 0] 1
      set gated 0
      for {set i 0} {$i < [llength $chain]} {incr i} {
        set node [lindex $chain $i]
        dict lappend needs $node $need
        if {$gated} {
          dict set above_gate $node 1
        }
        if {[string match ICG* [[$node getMaster] getName]]} {
          set gated 1
        }
        if {$i + 1 < [llength $chain]} {
          dict set parent $node [lindex $chain [expr {$i + 1}]]
        }
      }
    }
    set value [dict create]
    dict for {node list} $needs {
      if {[dict exists $leaf $node] && ![string match ICG* [[$node getMaster] getName]]} {
        dict set value $node [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
      } else {
        dict set value $node [tcl::mathfunc::min {*}$list]
      }
    }
    set changes 0
    dict for {node need} $value {
      if {[dict exists $above_gate $node] && ![drives_gates $node $gate_group]} continue
      set up [expr {[dict exists $parent $node] ? [dict get $parent $node] : ""}]
      if {$up eq ""} continue
      if {(![dict exists $above_gate $up] || [drives_gates $up $gate_group]) && [dict exists $parent $up] && [dict get $value $up] >= 0.8 * $step_ps} continue
      set gate [string match ICG* [[$node getMaster] getName]]
      if {$need >= 0.8 * $step_ps} {
        # Below a gate the delay toggles only while the gate is enabled.
        set index $added
        while {[$block findInst clock_balance_$index] ne "NULL"} {
          incr index
        }
        set name clock_balance_$index
        set cell [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        lassign [$node getLocation] x y
        if {$gate} {
          set net [[$node findITerm GCLK] getNet]
          set sum_x 0
          set sum_y 0
          set loads 0
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              lassign [[$iterm getInst] getLocation] load_x load_y
              incr sum_x $load_x
              incr sum_y $load_y
              incr loads
              $iterm disconnect
              $iterm connect $output
            }
          }
          [$cell findITerm A] connect $net
          set x [expr {($x + $sum_x) / ($loads + 1)}]
          set y [expr {($y + $sum_y) / ($loads + 1)}]
        } else {
          set input [clock_input $node]
          set net [$input getNet]
          $input disconnect
          $input connect $output
          [$cell findITerm A] connect $net
        }
        [$cell findITerm Y] connect $output
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr added
        incr changes
      } elseif {$move_gates && $pass == 0 && $gate && [regexp {^BUF} [[$up getMaster] getName]]} {
        set list [dict get $needs $node]
        if {[tcl::mathop::+ {*}$list] / [llength $list] <= -0.6 * $step_ps} {
          set input [clock_input $node]
          $input disconnect
          $input connect [[clock_input $up] getNet]
          incr moved
          incr changes
        }
      }
    }
    estimate_parasitics -placement
    puts [format "clock: balance pass %d, %d changes" $pass $changes]
    if {!$changes} break
  }
  puts [format "clock: %d balance buffers and %d gates moved up towards %.1f ps at %s" $added $moved $target_ps $corner]
}

# ROOT DELAY
# Both partitions carry one latency target, so the faster tree gets buffers
# between its clock port and its root until its mean register arrival at the
# slow corner reaches the target. Each stands beside the buffer that it
# drives, so that the port's wire reaches the first of them and no small
# delay buffer drives a long wire, which the repeaters would then mend.
proc clock_mean_ps {corner} {
  lassign [::clock_arrival::measure clk] clock pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

proc median_arrival_ps {corner} {
  lassign [::clock_arrival::measure clk] clock pins means
  set sorted [lsort -real [lmap {pin corners} $pins {dict get $corners $corner}]]
  return [expr {1e12 * [lindex $sorted [expr {[llength $sorted] / 2}]]}]
}

proc pad_clock_root {target_ps tolerance_ps corner buffer} {
  set port [[ord::get_db_block] findBTerm clk]
  set mean [clock_mean_ps $corner]
  set added 0
  while {$target_ps - $mean > $tolerance_ps} {
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
      }
    }
    insert_delay_buffer [$port getNet] $buffer clock_root_delay_$added $x $y
    incr added
    set mean [clock_mean_ps $corner]
  }
  puts [format "clock: %d root delay buffers, mean %.1f ps at %s against the target of %.1f ps" $added $mean $corner $target_ps]
}

# SCAN ORDER BY LEAF
# Neighbours on a chain that hang on different leaves see the leaves' skew
# and the derate on the clock path that they do not share as hold time, and
# the placed snake changes leaf every few flops. After the tree the chains
# are stitched again leaf by leaf, the leaves in the order of a walk down the
# tree, so that a hop between leaves mostly joins two leaves of one driver.
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [$net getName]
}

# Leaf nets below a clock net, depth first, each driver's branches from
# left to right.
proc tree_leaves {net} {
  set branches {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      set leaf 1
      continue
    }
    if {$output eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend branches [list $x $y $output]
  }
  set found [expr {$leaf ? [list [$net getName]] : {}}]
  foreach branch [lsort -integer -index 0 $branches] {
    lappend found {*}[tree_leaves [lindex $branch 2]]
  }
  return $found
}

proc scan_chain_order {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend members [leaf_of $inst] $inst
  }
  set leaves [tree_leaves [[$block findBTerm clk] getNet]]
  foreach leaf [dict keys $members] {
    if {$leaf ni $leaves} {
      lappend leaves $leaf
    }
  }

  # Each leaf's flops in a snake over its rows, begun at the end nearer the
  # last flop of the leaf before.
  set order {}
  foreach leaf $leaves {
    if {![dict exists $members $leaf]} continue
    set sorted {}
    foreach inst [dict get $members $leaf] {
      lassign [$inst getLocation] x y
      set row [expr {$y / $row_height}]
      lappend sorted [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set sorted [lsort -integer -index 1 $sorted]
    set sorted [lsort -integer -index 0 $sorted]
    set flops [lmap item $sorted {lindex $item 2}]
    if {[llength $order]} {
      lassign [[lindex $order end] getLocation] end_x end_y
      lassign [[lindex $flops 0] getLocation] first_x first_y
      lassign [[lindex $flops end] getLocation] last_x last_y
      if {abs($last_x - $end_x) + abs($last_y - $end_y) < abs($first_x - $end_x) + abs($first_y - $end_y)} {
        set flops [lreverse $flops]
      }
    }
    lappend order {*}$flops
  }
  return $order
}

# The chain ends stay where place left them: the net that feeds the first SI
# from scan_in, and the port buffer that takes the last QN to scan_out. Scan
# buffers that repair put on the old order lose their loads and are removed.
proc restitch_scan {scan_in scan_out} {
  set block [ord::get_db_block]
  set order [scan_chain_order]
  set count [llength $order]
  set chains [llength $scan_in]
  set old_drivers {}
  foreach inst $order {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [regexp {^BUF} [[[$other getInst] getMaster] getName]]} {
          lappend old_drivers [$other getInst]
        }
      }
    }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set head [scan_head $block [lindex $scan_in $chain]]
    set tail [scan_tail $block [lindex $scan_out $chain]]
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous $head
    for {set i $first} {$i <= $last} {incr i} {
      set inst [lindex $order $i]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous
    puts "scan: chain $chain stitched again by leaf, [expr {$last - $first + 1}] flops"
  }
  remove_dead_buffers $old_drivers
}

# The net that the scan_in port reaches through its port buffer.
proc scan_head {block name} {
  set net [port_net $block $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The input pin that carries the last QN towards the scan_out port.
proc scan_tail {block name} {
  set net [[find_port $block $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
  }
  error "scan output $name has no port buffer"
}

# Candidates are kept by name. A handle's text is the object's address, so
# handles sorted as text gave another removal order each run, and the hold
# buffers added after took the freed ids in another order. A buffer removed
# late in a pass can still be named for the next pass, where its name finds
# nothing.
proc remove_dead_buffers {candidates} {
  set block [ord::get_db_block]
  set names [lmap inst $candidates {$inst getName}]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    set kept {}
    foreach name [lsort -unique $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set out [[$inst findITerm Y] getNet]
      set loads 0
      if {$out ne "NULL"} {
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        incr loads [llength [$out getBTerms]]
      }
      if {$loads} {
        lappend kept $name
        continue
      }
      set in [[$inst findITerm A] getNet]
      foreach other [$in getITerms] {
        if {[$other isOutputSignal] && [regexp {^BUF} [[[$other getInst] getMaster] getName]]} {
          lappend kept [[$other getInst] getName]
        }
      }
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
      incr removed
      set again 1
    }
    set names $kept
  }
  puts "scan: $removed buffers of the old order removed"
}

# REGISTER SPREAD
# Register arrival at each corner on placement parasitics, and each memory's
# lead on the registers' mean.
proc report_register_spread {stage} {
  global build_dir
  set lines {}
  lassign [::clock_arrival::measure clk] clock pins means
  dict for {corner seconds} $means {
    set values [lmap {pin corners} $pins {expr {1e12 * [dict get $corners $corner]}}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend lines [format "%s registers %d, arrival %.1f / %.1f / %.1f ps, skew %.1f ps" \
      $corner [llength $values] $low [expr {$seconds * 1e12}] $high [expr {$high - $low}]]
    foreach cell [[ord::get_db_block] getInsts] {
      if {![string match clock_memory_* [$cell getName]]} continue
      foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set arrival [pin_arrival_ps $iterm $corner]
        lappend lines [format "%s memory %s/%s %.1f ps, lead %.1f ps" $corner [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] $arrival [expr {$seconds * 1e12 - $arrival}]]
      }
    }
  }
  set handle [open $build_dir/reports/$stage.spread.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# HOLD CAUSES
# Hold violations at the fast corner before repair, by kind of endpoint.
proc report_hold_causes {stage} {
  global build_dir
  set counts [dict create scan 0 data 0 memory 0 other 0]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    set name [get_property $pin lib_pin_name]
    set cell [get_property [$pin instance] ref_name]
    if {[string match SDF* $cell] && $name in {SI SE}} {
      dict incr counts scan
    } elseif {[regexp {^(SDF|DFF|ICG)} $cell]} {
      dict incr counts data
    } elseif {[regexp {^fake} $cell]} {
      dict incr counts memory
    } else {
      dict incr counts other
    }
  }
  set line "hold endpoints below zero before repair: [join [lmap {kind count} $counts {format "%s %d" $kind $count}] {, }]"
  set handle [open $build_dir/reports/$stage.hold_causes.txt w]
  puts $handle $line
  close $handle
  puts $line
}

# TREE STAGE
proc build_clock_stage {} {
  global scan_in scan_out clock_root_buffer clock_buffers clock_gate_min_sinks
  global clock_latency_target clock_latency_tolerance clock_hold_margin
  global clock_balance_step clock_balance_buffer clock_memory_lead clock_pad_buffer clock_leaf_buffer
  open_stage place {ss ff}
  read_constraints func

  # CLOCK TREE
  # Only the ungated tree and the large gated nets get buffers. A gate with a
  # row of eight registers drives them itself, one stage shorter.
  lassign [gated_nets $clock_gate_min_sinks] large small
  size_gates $small ICGx2
  set detached [detach_macro_clocks]
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -clk_nets [join [concat clk $large] " "]
  remove_dummy_loads
  size_leaf_buffers $clock_leaf_buffer
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  hang_macro_clocks $detached $clock_root_buffer
  estimate_parasitics -placement

  # BALANCE
  # The registers meet at their median arrival.
  balance_through_gates ss [median_arrival_ps ss] $clock_balance_step $clock_balance_buffer 8
  lead_macro_clocks ss $clock_memory_lead 4
  pad_clock_root $clock_latency_target $clock_latency_tolerance ss $clock_pad_buffer
  repair_clock_nets
  detailed_placement

  # The repeaters and the legal places move the arrivals, so the balance runs
  # once more on the placed tree, without moving gates.
  estimate_parasitics -placement
  balance_through_gates ss [median_arrival_ps ss] $clock_balance_step $clock_balance_buffer 4 4 0
  detailed_placement

  # SCAN ORDER
  restitch_scan $scan_in $scan_out

  # BUDGETS AGAINST THE TREE
  # Port budgets count from the registers' mean arrival once the tree exists,
  # so the constraints are read again.
  set ::clock_tree_built 1
  read_constraints func
  estimate_parasitics -placement
  report_clock_latency_summary clock
  report_register_spread clock
  report_hold_causes clock

  # REPAIR
  # Hold is repaired at both corners at once, with a margin for the routed
  # parasitics.
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $clock_hold_margin -max_buffer_percent 50
  detailed_placement
  check_placement -verbose
  global_connect
}

# LEAF BUFFERS
# The tree builder gives every level a BUFx12. A leaf drives 20 or so
# registers, and its BUFx12's internal power was 0.6 of the slice's 2.5 mW of
# clock power (route-12), so leaves get a smaller buffer and the balance
# below takes up the delay.
proc size_leaf_buffers {master} {
  set db [ord::get_db]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [[$iterm getInst] getMaster]
      if {[$sink isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      $inst swapMaster [$db findMaster $master]
      incr resized
    }
  }
  puts "clock: $resized leaf buffers resized to $master"
}

# The tree builder's dummy loads go, since the balance below sets the
# arrivals itself.
proc remove_dummy_loads {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkload* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "clock: $removed dummy loads removed"
}

# GATE SIZES
# Gated nets below min_sinks get no tree of their own, so their gate drives
# the registers directly and is sized for it.
proc gated_nets {min_sinks} {
  set large {}
  set small {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks >= $min_sinks} {
      lappend large [$net getName]
    } else {
      lappend small $inst
    }
  }
  return [list $large $small]
}

proc size_gates {insts master_prefix} {
  set db [ord::get_db]
  foreach inst $insts {
    regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> flavour
    $inst swapMaster [$db findMaster ${master_prefix}_ASAP7_75t_$flavour]
  }
  puts "clock: [llength $insts] gates resized to $master_prefix"
}
