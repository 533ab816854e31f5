source flow/pfu_top/setup.tcl

open_level_stage floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY NETS
# VDD_SENSOR is the sensor's own supply and joins no other net. VSS is shared.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set sensor_inst [lindex [macro_insts $sensor] 0]
add_global_connection -net VDD_SENSOR -inst_pattern "^[$sensor_inst getName]\$" -pin_pattern {^VDD_SENSOR$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SENSOR

# KEEP-OUTS FOR THE CORE STRAPS
# No core strap crosses the sensor's keep-out, none runs on M9 in the column
# between its two pads, and none on M8 under the second pad, where the
# sensor's own bar lies. These blockages steer pdngen only and are removed
# once the grid is built, so that signals may still cross on M6 and M7.
lassign $sensor_pad_center pad_x pad_y
lassign [master_size $sensor] sensor_width sensor_height
set sensor_top [expr {$sensor_y + $sensor_height + $sensor_halo}]
set column_top [expr {$pad_y + $bump_pitch + $bump_pad / 2.0}]
set keepout [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
  [expr {$sensor_x + $sensor_width + $sensor_halo}] $sensor_top]
# The column reaches down to the lower edge of the VSS pad below the
# sensor, so the sensor's VSS straps land on that pad. Ending 8 um under the
# keep-out, they took VSS from the core straps alone, and the sensor read the
# highest VSS drop of the die, 1.525% against 1.5% (route-5).
set column_bottom [expr {$pad_y - $bump_pitch - $bump_pad / 2.0}]
# The gap between the keep-out and the notch is too narrow for a strap.
set keepout_to_notch [lreplace $keepout 2 2 $notch_x]
set column [list [lindex $keepout 0] $column_bottom $notch_x $column_top]
set pad_bottom [expr {$pad_y + $bump_pitch - $bump_pad / 2.0}]
set bar [list [expr {$pad_x - $bump_pad / 2.0}] $pad_bottom [expr {$pad_x + $bump_pad / 2.0}] [expr {$pad_bottom + $sensor_bar}]]
set bar_clearance [list [expr {[lindex $bar 0] - 1.0}] [expr {[lindex $bar 1] - 1.0}] \
  [expr {[lindex $bar 2] + 1.0}] [expr {[lindex $bar 3] + 1.0}]]
set steering {}
foreach {layers area} [list {M6 M7 M8} $keepout_to_notch {M9} $column {M8} $bar_clearance] {
  lassign [lmap value $area {ord::microns_to_dbu $value}] x0 y0 x1 y1
  foreach layer $layers {
    lappend steering [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
}

# CORE GRID
# M1 and M2 follow the rows, M5 and M6 strap the top's own areas, M7 joins
# M8 to the partitions' M6 supply pins, and M8 and M9 carry the bumps' current.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -nets {VDD VSS} -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -nets {VDD VSS} -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -nets {VDD VSS} -layer M5 -width [lindex $m5_strap 0] -spacing 0.072 -pitch [lindex $m5_strap 1] -offset 0.3
add_pdn_stripe -grid core -nets {VDD VSS} -layer M6 -width [lindex $m6_strap 0] -spacing 0.096 -pitch [lindex $m6_strap 1] -offset 0.513
add_pdn_stripe -grid core -nets {VDD VSS} -layer M7 -width [lindex $m7_strap 0] -spacing 0.096 -pitch [lindex $m7_strap 1] -offset 2.0
add_pdn_stripe -grid core -nets {VDD VSS} -layer M8 -width [lindex $m8_strap 0] -spacing [expr {[lindex $m8_strap 1] / 2.0 - [lindex $m8_strap 0]}] \
  -pitch [lindex $m8_strap 1] -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -nets {VDD VSS} -layer M9 -width [lindex $m9_strap 0] -spacing [expr {[lindex $m9_strap 1] / 2.0 - [lindex $m9_strap 0]}] \
  -pitch [lindex $m9_strap 1] -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Wide vias keep the kit deck's cut spacing only at an explicit pitch.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# The partitions' M6 straps are their supply pins, and the core M7 straps
# that cross them land on each one.
define_pdn_grid -name partitions -macro -cells $partitions -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# VIAS ON A SLIVER
# Where a core M9 strap starts just inside an M8 strap's edge, pdngen still
# puts a via array on the 45 nm overlap, and its cuts stand outside the M8
# (route-5, V8.AUX.1, 18 cuts). A via whose cuts, 20 nm inside its outline,
# do not lie within one shape of each of its metals on its own net goes; the
# straps still meet at every other crossing.
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc covered {shapes x0 y0 x1 y1} {
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sx0 <= $x0 && $sy0 <= $y0 && $sx1 >= $x1 && $sy1 >= $y1} {
      return 1
    }
  }
  return 0
}

proc remove_sliver_vias {net_name bottom top} {
  set net [[ord::get_db_block] findNet $net_name]
  set metal [dict create $bottom {} $top {}]
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[via_layers $box] eq [list $bottom $top]} {
          lappend vias $box
        }
      } elseif {[dict exists $metal [[$box getTechLayer] getName]]} {
        dict lappend metal [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set removed 0
  foreach box $vias {
    set cut [list [expr {[$box xMin] + 20}] [expr {[$box yMin] + 20}] [expr {[$box xMax] - 20}] [expr {[$box yMax] - 20}]]
    if {![covered [dict get $metal $bottom] {*}$cut] || ![covered [dict get $metal $top] {*}$cut]} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  return $removed
}
foreach net {VDD VSS} {
  puts "pdn: $net: [remove_sliver_vias $net M8 M9] M8-M9 vias off a sliver removed"
}

# PINS CLEAR OF THE STRAPS
# The M6 straps of the top strip end 0.17 um short of the notch's edge, where
# the AXI pins stand on the same layer: ten pins met VSS straps (route-5,
# shorts in routing and LVS). A pin whose shape, one track pitch around,
# meets a supply shape on its layer moves to the nearest free track.
proc supply_shapes {layer} {
  set found {}
  foreach name {VDD VSS VDD_SENSOR} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $found
}

proc meets {shapes x0 y0 x1 y1} {
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
      return 1
    }
  }
  return 0
}

proc clear_pins_of_straps {layer pitch} {
  set block [ord::get_db_block]
  set shapes [supply_shapes $layer]
  set clearance [ord::microns_to_dbu $pitch]
  set pins {}
  set taken [dict create]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        lappend pins [list $bterm [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict set taken [list [$box xMin] [$box yMin]] 1
      }
    }
  }
  set moved 0
  foreach pin $pins {
    lassign $pin bterm x0 y0 x1 y1
    if {![meets $shapes [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]} continue
    # Pins on an upright edge are wider than tall and move in y.
    set upright [expr {$x1 - $x0 > $y1 - $y0}]
    set step [expr {$upright ? [list 0 $clearance] : [list $clearance 0]}]
    set placed 0
    for {set k 1} {$k < 40 && !$placed} {incr k} {
      foreach sign {1 -1} {
        set dx [expr {$sign * $k * [lindex $step 0]}]
        set dy [expr {$sign * $k * [lindex $step 1]}]
        set nx0 [expr {$x0 + $dx}]
        set ny0 [expr {$y0 + $dy}]
        set nx1 [expr {$x1 + $dx}]
        set ny1 [expr {$y1 + $dy}]
        if {[dict exists $taken [list $nx0 $ny0]]} continue
        if {[meets $shapes [expr {$nx0 - $clearance}] [expr {$ny0 - $clearance}] [expr {$nx1 + $clearance}] [expr {$ny1 + $clearance}]]} continue
        set name [string map {\\ {}} [$bterm getName]]
        place_pin -pin_name $name -layer $layer \
          -location [list [ord::dbu_to_microns [expr {($nx0 + $nx1) / 2}]] [ord::dbu_to_microns [expr {($ny0 + $ny1) / 2}]]] \
          -pin_size [list [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]] -placed_status
        dict unset taken [list $x0 $y0]
        dict set taken [list $nx0 $ny0] 1
        set placed 1
        incr moved
        break
      }
    }
    if {!$placed} {
      error "pdn: no free track near [$bterm getName] clear of the $layer straps"
    }
  }
  puts "pdn: $moved pins on $layer moved clear of the straps"
}
foreach {layer pitch} {M4 0.048 M5 0.048 M6 0.064} {
  clear_pins_of_straps $layer $pitch
}

# SENSOR SUPPLY
# Seven M9 straps fill the pads' width, VDD_SENSOR and VSS in turn. The
# VDD_SENSOR straps run from the sensor up the column to the second pad. The
# VSS straps run the whole column, down to the VSS pad below the sensor, and
# the core M8 VSS straps that they cross meet them on the way. All land on the sensor's M8 pins. An M8 VDD_SENSOR bar across
# the lower edge of the second pad joins its straps there, so the pad feeds
# them at the end nearest the sensor.
proc strap {net layer x0 y0 x1 y1} {
  set wires [$net getSWires]
  set swire [expr {[llength $wires] ? [lindex $wires 0] : [odb::dbSWire_create $net ROUTED]}]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] a b c d
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $a $b $c $d STRIPE
}

# A via array filling the overlap of an M8 and an M9 shape, at the kit's
# cut pitch of 0.114 um.
# Arrays already placed, as {net x0 y0 x1 y1} of their cut extents. An
# overlap that meets one beside it is cut back to the kit's cut spacing: a
# strap over both a sensor pin and the core strap that ends at it got two
# arrays 47 nm apart (route-5, V8.S.1-2).
set via_arrays {}
proc via_fill {net overlap} {
  global via_arrays
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign $overlap x0 y0 x1 y1
  foreach array $via_arrays {
    lassign $array other ax0 ay0 ax1 ay1
    if {$ay1 + 74 <= $y0 || $ay0 - 74 >= $y1} continue
    if {$ax0 <= $x0 && $ax1 >= $x1} {
      return 0
    } elseif {$ax1 + 74 > $x0 && $ax1 < $x1} {
      set x0 [expr {$ax1 + 74}]
    } elseif {$ax0 - 74 < $x1 && $ax0 > $x0} {
      set x1 [expr {$ax0 - 74}]
    }
  }
  if {$x1 - $x0 < 40 || $y1 - $y0 < 80} {
    return 0
  }
  set columns [expr {int(($x1 - $x0 - 40) / 114) + 1}]
  set rows [expr {int(($y1 - $y0 - 80) / 114) + 1}]
  set name sensor_via_${columns}x$rows
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [$via getViaParams]
    $params setCutLayer [$tech findLayer V8]
    $params setBottomLayer [$tech findLayer M8]
    $params setTopLayer [$tech findLayer M9]
    $params setXCutSize 40
    $params setYCutSize 40
    $params setXCutSpacing 74
    $params setYCutSpacing 74
    $params setYTopEnclosure 20
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaGenerateRule [$tech findViaGenerateRule M9_M8]
    $via setViaParams $params
  }
  set swire [lindex [$net getSWires] 0]
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  odb::dbSBox_create $swire $via $cx $cy STRIPE
  set half_x [expr {(114 * ($columns - 1) + 40) / 2}]
  set half_y [expr {(114 * ($rows - 1) + 40) / 2}]
  lappend via_arrays [list $net [expr {$cx - $half_x}] [expr {$cy - $half_y}] [expr {$cx + $half_x}] [expr {$cy + $half_y}]]
  return [expr {$columns * $rows}]
}

proc m8_shapes {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

# The sensor stands in R0, so its pin shapes only move by its origin.
proc sensor_pin_shapes {inst pin} {
  lassign [$inst getOrigin] dx dy
  set found {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $found
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x1 - $x0 < 200 || $y1 - $y0 < 200} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

set sensor_supply [$block findNet VDD_SENSOR]
set ground [$block findNet VSS]
$sensor_supply setSpecial
$sensor_supply setSigType POWER
set sensor_straps {}
set strap_x [expr {$pad_x - $bump_pad / 2.0}]
set strap_width [expr {($bump_pad - 6.0) / 7.0}]
foreach net [list $sensor_supply $ground $sensor_supply $ground $sensor_supply $ground $sensor_supply] {
  set bottom [expr {$net eq $ground ? $column_bottom : $sensor_y}]
  set shape [list $strap_x $bottom [expr {$strap_x + $strap_width}] $column_top]
  strap $net M9 {*}$shape
  lappend sensor_straps [list $net [lmap value $shape {ord::microns_to_dbu $value}]]
  set strap_x [expr {$strap_x + $strap_width + 1.0}]
}
strap $sensor_supply M8 {*}$bar
set cuts 0
foreach entry $sensor_straps {
  lassign $entry net shape
  set targets [sensor_pin_shapes $sensor_inst [$net getName]]
  if {$net eq $ground} {
    lappend targets {*}[m8_shapes $ground]
  } else {
    lappend targets [lmap value $bar {ord::microns_to_dbu $value}]
  }
  foreach target $targets {
    set area [overlap $shape $target]
    if {[llength $area]} {
      incr cuts [via_fill $net $area]
    }
  }
}
puts "sensor supply: [llength $sensor_straps] M9 straps, $cuts V8 cuts"

# The net's block pins are its straps under the two pads, where the bumps land.
set terminal [odb::dbBTerm_create $sensor_supply VDD_SENSOR]
$terminal setSigType POWER
$terminal setIoType INOUT
set half [ord::microns_to_dbu [expr {$bump_pad / 2.0}]]
foreach site [bump_sites VDD_SENSOR] {
  lassign [lmap value $site {ord::microns_to_dbu $value}] cx cy
  foreach entry $sensor_straps {
    lassign $entry net shape
    if {$net ne $sensor_supply} continue
    set area [overlap $shape [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]]
    set pin [odb::dbBPin_create $terminal]
    odb::dbBox_create $pin [$tech findLayer M9] {*}$area
    $pin setPlacementStatus FIRM
  }
}

foreach obstruction $steering {
  odb::dbObstruction_destroy $obstruction
}

# A failed check leaves the grid in pdn.failed.odb for a look.
foreach net {VDD VSS VDD_SENSOR} {
  if {[catch {check_power_grid -net $net} message]} {
    write_db $build_dir/pdn.failed.odb
    error $message
  }
}
save_stage pdn
