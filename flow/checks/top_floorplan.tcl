source flow/pfu_top/setup.tcl

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/place.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# Instances of one master, in name order.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# OUTLINE
# The inner corner is the one vertex of the L that is not on the bounding
# box, and the notch is the box corner that the L leaves out.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point getX] [$point getY]]
}
set inner {}
set missing {}
foreach x [list [$die xMin] [$die xMax]] {
  foreach y [list [$die yMin] [$die yMax]] {
    if {[list $x $y] ni $corners} { lappend missing [list $x $y] }
  }
}
foreach corner $corners {
  lassign $corner x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    lappend inner $corner
  }
}
if {[llength [lsort -unique $inner]] != 1 || [llength $missing] != 1} {
  result outline 0 "die polygon [lsort -unique $corners] is not an L"
  puts "top floorplan check: outline unreadable"
  exit 1
}
lassign [lindex $inner 0] inner_x inner_y
lassign [lindex $missing 0] notch_x notch_y
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set ratio [expr {double($width) / $height}]
set notch_width [expr {100.0 * abs($notch_x - $inner_x) / $width}]
set notch_height [expr {100.0 * abs($notch_y - $inner_y) / $height}]
set top_right [expr {$notch_x == [$die xMax] && $notch_y == [$die yMax]}]
result outline [expr {$top_right && $ratio >= 1.9 && $ratio <= 2.1 && abs($notch_width - 40.0) <= 2.0 && abs($notch_height - 50.0) <= 2.0}] \
  [format "box %.3f x %.3f (%.3f:1, 1.9 to 2.1), notch at the %s, %.1f%% of the width (38 to 42) and %.1f%% of the height (48 to 52), inner corner (%.3f, %.3f)" \
    [um $width] [um $height] $ratio [expr {$top_right ? "top right" : "wrong corner"}] $notch_width $notch_height [um $inner_x] [um $inner_y]]

# PARTITIONS
set slices [instances_of pfu_slice]
set logs [instances_of pfu_log]
set sensors [instances_of $sensor]
if {[llength $slices] != 4 || [llength $logs] != 1 || [llength $sensors] != 1} {
  result partitions 0 "[llength $slices] slices, [llength $logs] log, [llength $sensors] sensor instances"
  puts "top floorplan check: partitions unreadable"
  exit 1
}
set log [lindex $logs 0]
set sensor_inst [lindex $sensors 0]

# Slices in unit order on one row below the notch
set order {}
set row_y [[[lindex $slices 0] getBBox] yMin]
set row_top 0
set in_row 1
set previous_x -1
foreach inst $slices {
  set box [$inst getBBox]
  lappend order [format "%s x %.3f" [$inst getName] [um [$box xMin]]]
  if {[$box yMin] != $row_y || [$box yMax] > $inner_y || [$box xMin] <= $previous_x} { set in_row 0 }
  set previous_x [$box xMin]
  set row_top [expr {max($row_top, [$box yMax])}]
}
set names [lmap inst $slices {$inst getName}]
set named [expr {$names eq {u_slice0 u_slice1 u_slice2 u_slice3}}]
result slice_row [expr {$in_row && $named}] \
  [format "%s, bottom at %.3f, top at %.3f below the notch at %.3f" [join $order {, }] [um $row_y] [um $row_top] [um $inner_y]]

# Log in the upper arm, beside the notch and above the slices
set box [$log getBBox]
set in_arm [expr {[$box yMin] >= $inner_y && [$box yMax] <= [$die yMax] && [$box xMin] >= [$die xMin] && [$box xMax] <= $inner_x}]
result log_in_upper_arm [expr {$in_arm && [$log getName] eq "u_log"}] \
  [format "%s from (%.3f, %.3f) to (%.3f, %.3f), arm above y %.3f and left of x %.3f" [$log getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [um $inner_y] [um $inner_x]]

# CHANNELS
# Between neighbouring slices, and from the slice row up to the notch's edge
# and to the log, the nearest boundaries across the channel.
set gaps {}
for {set index 1} {$index < 4} {incr index} {
  set left [[lindex $slices [expr {$index - 1}]] getBBox]
  set right [[lindex $slices $index] getBBox]
  lappend gaps [um [expr {[$right xMin] - [$left xMax]}]]
}
set widest [tcl::mathfunc::max {*}$gaps]
result channel_slices [expr {$widest <= 12.0 && [tcl::mathfunc::min {*}$gaps] >= 0}] \
  [format "gaps %s um, at most 12" [join [lmap gap $gaps {format %.3f $gap}] {, }]]
set to_notch [um [expr {$inner_y - $row_top}]]
set to_log [um [expr {[[$log getBBox] yMin] - $row_top}]]
result channel_row [expr {max($to_notch, $to_log) <= 12.0 && min($to_notch, $to_log) >= 0}] \
  [format "slice row to the notch %.3f um, to %s %.3f um, at most 12" $to_notch [$log getName] $to_log]

# SENSOR
# The sensor's centre stands within 30 um of the notch's inner corner.
set footprint [$sensor_inst getBBox]
set centre_x [expr {([$footprint xMin] + [$footprint xMax]) / 2.0}]
set centre_y [expr {([$footprint yMin] + [$footprint yMax]) / 2.0}]
set centre_distance [um [expr {hypot($centre_x - $inner_x, $centre_y - $inner_y)}]]
set near_x [expr {max([$footprint xMin], min($inner_x, [$footprint xMax]))}]
set near_y [expr {max([$footprint yMin], min($inner_y, [$footprint yMax]))}]
set near_distance [um [expr {hypot($near_x - $inner_x, $near_y - $inner_y)}]]
set sensor_width [um [expr {[$footprint xMax] - [$footprint xMin]}]]
set sensor_height [um [expr {[$footprint yMax] - [$footprint yMin]}]]
set sized [expr {abs($sensor_width - 20.0) < 0.001 && abs($sensor_height - 12.0) < 0.001}]
result sensor_position [expr {$sized && $centre_distance <= 30.0 && [$sensor_inst getName] eq "u_sensor"}] \
  [format "%s %.3f x %.3f at (%.3f, %.3f), centre %.1f um and nearest edge %.1f um from the inner corner, at most 30" \
    [$sensor_inst getName] $sensor_width $sensor_height \
    [um [$footprint xMin]] [um [$footprint yMin]] $centre_distance $near_distance]

# KEEP-OUT
# The footprint and the specification's 4 um halo.
set halo [ord::microns_to_dbu 4.0]
set kx0 [expr {[$footprint xMin] - $halo}]
set ky0 [expr {[$footprint yMin] - $halo}]
set kx1 [expr {[$footprint xMax] + $halo}]
set ky1 [expr {[$footprint yMax] + $halo}]
set keepout_text [format "(%.3f, %.3f) to (%.3f, %.3f)" [um $kx0] [um $ky0] [um $kx1] [um $ky1]]

set intruders {}
foreach inst [$block getInsts] {
  if {$inst eq $sensor_inst} continue
  if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend intruders [$inst getName]
  }
}
result keepout_cells [expr {[llength $intruders] == 0}] \
  "[llength $intruders] instances over the keep-out $keepout_text [lrange $intruders 0 4]"

# Signal pins and wires on M1 to M5
proc low_layer {layer} {
  return [expr {$layer ne "NULL" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 5}]
}

set signal_shapes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[low_layer [$box getTechLayer]] && [overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        lappend signal_shapes "pin [$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
      set last {}
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $last] && [low_layer $layer]} {
        lassign $last x0 y0
        lassign $point x1 y1
        if {min($x0, $x1) <= $kx1 && $kx0 <= max($x0, $x1) && min($y0, $y1) <= $ky1 && $ky0 <= max($y0, $y1)} {
          lappend signal_shapes "wire [$net getName] [$layer getName]"
        }
      }
      set last $point
    }
  }
}
result keepout_signals [expr {[llength $signal_shapes] == 0}] \
  "[llength $signal_shapes] signal pins or wires on M1 to M5 over the keep-out, $routed nets routed [lrange $signal_shapes 0 2]"

# Core straps
# A VDD or VSS shape over the keep-out passes only where it lands on the
# sensor's own pin of that net, from M8 up, since the sensor takes its ground
# from the VSS straps over it.
proc sensor_pin_boxes {inst net_name} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

set straps {}
set feeds 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend straps "$name missing"
    continue
  }
  set pins [sensor_pin_boxes $sensor_inst $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box $kx0 $ky0 $kx1 $ky1]} continue
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        set level [[$via getBottomLayer] getRoutingLevel]
        set layer_name [$via getName]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
        set layer_name [[$box getTechLayer] getName]
      }
      set lands 0
      foreach pin $pins {
        if {$level >= 8 && [overlaps $box {*}$pin]} { set lands 1 }
      }
      if {$lands} {
        incr feeds
      } else {
        lappend straps "$name $layer_name"
      }
    }
  }
}
result keepout_straps [expr {[llength $straps] == 0}] \
  "[llength $straps] core supply shapes over the keep-out, $feeds shapes land on the sensor's own pins [lrange [lsort -unique $straps] 0 3]"

# Blockages that hold the keep-out for later stages
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    set placement_blocked 1
  }
}
set unblocked {}
foreach level {1 2 3 4 5} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] == $level && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      set covered 1
    }
  }
  if {!$covered} { lappend unblocked [[$tech findRoutingLayer $level] getName] }
}
result keepout_blockages [expr {$placement_blocked && [llength $unblocked] == 0}] \
  "hard placement blockage [expr {$placement_blocked ? "covers" : "does not cover"}] the keep-out, layers of M1 to M5 without an obstruction over it: [expr {[llength $unblocked] ? $unblocked : "none"}]"

# PIN SIDES
proc port_box {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc plain_name {bterm} {
  return [string map {\\ {}} [$bterm getName]]
}

set bottom {}
set vertical {}
set horizontal {}
set left {}
set outline {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [plain_name $bterm]
  lassign [port_box $bterm] x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  set on_bottom [expr {$y0 == [$die yMin]}]
  set on_left [expr {$x0 == [$die xMin]}]
  set on_vertical [expr {($x0 == $inner_x || $x1 == $inner_x) && $centre_y > min($inner_y, $notch_y) && $centre_y < max($inner_y, $notch_y)}]
  set on_horizontal [expr {($y0 == $inner_y || $y1 == $inner_y) && $centre_x > min($inner_x, $notch_x) && $centre_x < max($inner_x, $notch_x)}]
  set on_outline [expr {$on_bottom || $on_left || $on_vertical || $on_horizontal || $y1 == [$die yMax] || $x1 == [$die xMax]}]
  if {[regexp {^(fault|replay)[0-9]+_} $name]} {
    lappend bottom [list $name $on_bottom $centre_x]
  } elseif {[string match axi_* $name]} {
    lappend vertical [list $name $on_vertical]
  } elseif {[string match ahb_* $name] || $name in {hclk hresetn irq}} {
    lappend horizontal [list $name $on_horizontal]
  } elseif {[regexp {^(test_mode|scan_en|scan_in|scan_out)} $name]} {
    lappend left [list $name $on_left]
  } else {
    lappend outline [list $name $on_outline]
  }
}

# Names of the entries that are off their edge.
proc off_edge {entries} {
  set off {}
  foreach entry $entries {
    if {![lindex $entry 1]} { lappend off [lindex $entry 0] }
  }
  return $off
}

# Links on the bottom edge, each unit wholly left of the next
set off [off_edge $bottom]
set spans {}
foreach entry $bottom {
  lassign $entry name on x
  regexp {^(?:fault|replay)([0-9]+)_} $name -> unit
  if {![dict exists $spans $unit]} {
    dict set spans $unit [list $x $x]
  }
  lassign [dict get $spans $unit] low high
  dict set spans $unit [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
}
set units [lsort -integer [dict keys $spans]]
set unordered {}
set span_text {}
foreach unit $units {
  lassign [dict get $spans $unit] low high
  lappend span_text [format "%d: %.1f-%.1f" $unit [um $low] [um $high]]
  set next [expr {$unit + 1}]
  if {[dict exists $spans $next] && $high >= [lindex [dict get $spans $next] 0]} {
    lappend unordered "$unit/$next"
  }
}
result pins_links [expr {[llength $bottom] > 0 && [llength $off] == 0 && [llength $unordered] == 0 && $units eq {0 1 2 3}}] \
  "[llength $bottom] fault and replay pins, [llength $off] off the bottom edge [lrange $off 0 2], unit spans in um [join $span_text {, }], [llength $unordered] out of order $unordered"

foreach {item entries where} [list pins_axi $vertical "the notch's vertical inner edge" \
    pins_ahb $horizontal "the notch's horizontal inner edge" pins_test $left "the left edge" pins_other $outline "the outline"] {
  set off [off_edge $entries]
  result $item [expr {[llength $entries] > 0 && [llength $off] == 0}] \
    "[llength $entries] pins, [llength $off] not on $where [lrange $off 0 2]"
}

# MACROS
# The partitions' abstracts and the sensor's view are drawn for R0, and the
# top's tracks and straps line up with their pins only that way round.
set wrong {}
set listed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend listed "[$inst getName] [$inst getOrient]"
  if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
result macro_orientation [expr {[llength $wrong] == 0}] \
  "[llength $listed] blocks, [llength $wrong] not fixed in R0 [lrange $wrong 0 2]"

# ROUTING LAYERS
# The top routes signals up to M7. M8 and M9 carry power only.
set max_level [[$tech findLayer M7] getRoutingLevel]
set database_max [$block getMaxRoutingLayer]
set flow_max [expr {[info exists max_routing_layer] ? $max_routing_layer : "unset"}]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend high "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
set settings_ok [expr {$database_max == $max_level || ($database_max < 1 && $flow_max eq "M7")}]
result routing_layers [expr {$settings_ok && [$block getMinRoutingLayer] >= 1 && [llength $high] == 0}] \
  "database levels [$block getMinRoutingLayer] to $database_max, flow max_routing_layer $flow_max, M7 wanted, [llength $high] signal pins above M7 [lrange $high 0 2]"

# SCAN
# Every top flop but the excluded synchronizers is a scan flop.
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {!$excluded} { lappend plain [$inst getName] }
  }
}
result scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain outside the exclusions [lrange $plain 0 2]"

# The port that clocks a flop, through clock gates, buffers and inverters.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [plain_name [lindex [$net getBTerms] 0]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return none
}

# SI pins and ports that a net reaches, through buffers and inverters.
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [plain_name $bterm]
  }
  return $loads
}

set on_chains 0
foreach {index clock} {10 clk 11 hclk} {
  set input [find_port $block "scan_in\[$index\]"]
  set output "scan_out\[$index\]"
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    result scan_chain 0 "scan_in\[$index\] missing or unconnected"
    continue
  }
  set net [$input getNet]
  set length 0
  set end ""
  set clocks {}
  set seen {}
  while {$length <= [llength $scan_flops]} {
    set next ""
    foreach load [chain_loads $net] {
      if {$load eq $output} {
        set end $output
      } elseif {[string match _*_p_odb__dbInst $load] && ![dict exists $seen $load]} {
        set next $load
      }
    }
    if {$next eq "" || $end ne ""} break
    dict set seen $next 1
    dict incr clocks [clock_port $next]
    incr length
    set net [[$next findITerm QN] getNet]
  }
  incr on_chains $length
  set others [dict remove $clocks $clock]
  result scan_chain [expr {$end eq $output && $length > 0 && [dict size $others] == 0}] \
    "scan_in\[$index\] to [expr {$end eq "" ? "nowhere" : $end}], $length flops, [expr {[dict exists $clocks $clock] ? [dict get $clocks $clock] : 0}] on $clock, others [expr {[dict size $others] ? $others : "none"}]"
}
result scan_coverage [expr {$on_chains == [llength $scan_flops]}] "$on_chains of [llength $scan_flops] top scan flops on chains 10 and 11"

if {$failures} {
  puts "top floorplan check: $failures failed"
  exit 1
}
puts "top floorplan check: all passed"
