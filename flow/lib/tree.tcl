# LATENCY TARGET
# Mean register arrival in ps at the slow corner from the partition's clk
# pin, common to every partition so that the top balances one figure. The
# slice's tree sets it and the log's root is delayed to it.
set clock_latency_target 200.0
set clock_latency_tolerance 10.0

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

# BALANCE OF UNGATED REGISTERS
# The tree builder balances the ungated registers against the gates' clock
# pins, so those registers arrive a gate and a gated tree early. Their own
# subtree is delayed until they meet the gated registers, since port
# registers of both kinds must stay within the port-skew limit.
proc balance_ungated {corner tolerance_ps buffer} {
  set block [ord::get_db_block]
  set net [$block findNet clk_regs]
  if {$net eq "NULL"} {
    puts "clock: no ungated register tree"
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  set ::ungated_nets [lmap item [tree_nets $net] {$item getName}]
  set test {apply {{name} {expr {$name in $::ungated_nets}}}}
  lassign [split_means $corner $test] ungated gated count
  set added 0
  while {$gated - $ungated > $tolerance_ps} {
    set net [insert_delay_buffer $net $buffer clock_ungated_delay_$added $x $y]
    lappend ::ungated_nets [$net getName]
    incr added
    lassign [split_means $corner $test] ungated gated count
  }
  puts [format "clock: %d delay buffers ahead of %d ungated registers, %.1f ps against %.1f ps gated at %s" \
    $added $count $ungated $gated $corner]
}

# ROOT DELAY
# Both partitions carry one latency target, so the faster tree gets buffers
# between its clock port and its root until its mean register arrival at the
# slow corner reaches the target.
proc clock_mean_ps {corner} {
  lassign [::clock_arrival::measure clk] clock pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

proc pad_clock_root {target_ps tolerance_ps corner buffer} {
  set port [[ord::get_db_block] findBTerm clk]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set mean [clock_mean_ps $corner]
  set added 0
  while {$target_ps - $mean > $tolerance_ps} {
    insert_delay_buffer [$port getNet] $buffer clock_root_delay_$added [$pin_box xMin] [$pin_box yMin]
    incr added
    set mean [clock_mean_ps $corner]
  }
  puts [format "clock: %d root delay buffers, mean %.1f ps at %s against the target of %.1f ps" $added $mean $corner $target_ps]
}

# SCAN ORDER BY LEAF
# Neighbours on a chain that hang on different leaves see the leaves' skew as
# hold time, and the placed snake changes leaf every few flops. After the tree
# the chains are stitched again leaf by leaf, leaves in a snake over their
# centres, so only one hop in each leaf crosses to another.
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [$net getName]
}

proc scan_chain_order {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band [expr {8 * $row_height}]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend members [leaf_of $inst] $inst
  }
  set leaves {}
  dict for {leaf insts} $members {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $insts]}]
    set y [expr {$sum_y / [llength $insts]}]
    set row [expr {$y / $band}]
    lappend leaves [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
  }
  set leaves [lsort -integer -index 1 $leaves]
  set leaves [lsort -integer -index 0 $leaves]
  set order {}
  foreach entry $leaves {
    set sorted {}
    foreach inst [dict get $members [lindex $entry 2]] {
      lassign [$inst getLocation] x y
      set row [expr {$y / $row_height}]
      lappend sorted [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set sorted [lsort -integer -index 1 $sorted]
    set sorted [lsort -integer -index 0 $sorted]
    lappend order {*}[lmap item $sorted {lindex $item 2}]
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
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  balance_ungated ss $clock_latency_tolerance $clock_root_buffer
  hang_macro_clocks $detached $clock_root_buffer
  estimate_parasitics -placement
  pad_clock_root $clock_latency_target $clock_latency_tolerance ss $clock_root_buffer
  repair_clock_nets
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
