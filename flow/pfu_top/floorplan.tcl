source flow/pfu_top/setup.tcl

open_level ss
read_verilog $build_dir/synth.v
link_design $design
set_platform_dont_use
level_geometry

# SCAN FLOPS
scan_swap scan_en $scan_exclude
swap_falling_edge

# OUTLINE
# The die is the L itself, so rows, pins and routing keep out of the notch.
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
set core_notch_x [expr {$notch_x - $core_margin}]
set core_notch_y [expr {$notch_y - $core_margin}]
set core [list $core_margin $core_margin $core_x1 $core_margin $core_x1 $core_notch_y \
  $core_notch_x $core_notch_y $core_notch_x $core_y1 $core_margin $core_y1]
initialize_floorplan -site $site -die_area $outline -core_area $core
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# PARTITIONS
# Slices in unit order, which is their instance names' order.
set block [ord::get_db_block]
set slices [macro_insts pfu_slice]
foreach inst $slices x $slice_x {
  place_block $inst $x $slice_y R0 $partition_halo
}
set log [lindex [macro_insts pfu_log] 0]
place_block $log $log_x $log_y R0 $partition_halo

# SENSOR KEEP-OUT
set sensor_inst [lindex [macro_insts $sensor] 0]
place_block $sensor_inst $sensor_x $sensor_y R0 $sensor_halo
lassign [master_size $sensor] sensor_width sensor_height
set keepout [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
  [expr {$sensor_x + $sensor_width + $sensor_halo}] [expr {$sensor_y + $sensor_height + $sensor_halo}]]
create_blockage -region $keepout
# The gap between the keep-out and the notch gets no strap above M2, so it
# takes no cells either.
create_blockage -region [list [lindex $keepout 2] [lindex $keepout 1] $notch_x [lindex $keepout 3]]
lassign [lmap value $keepout {ord::microns_to_dbu $value}] kx0 ky0 kx1 ky1
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $kx0 $ky0 $kx1 $ky1
}
puts "sensor keep-out: $keepout"

# PINS
# Each port that meets a partition pin stands on the outline straight across
# from that pin, on its layer; the others share out their span in name order.
proc pin_at {port layer x y} {
  set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
  set size [expr {$layer eq "M5" ? [list $width 0.4] : [list 0.4 $width]}]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -placed_status
}

# Track centres of the top's grid, as make_tracks sets them.
proc on_track {value layer} {
  lassign [dict get {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}} $layer] offset pitch
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

# The netlist keeps each bus bit as a port of its own, named with escaped
# brackets in the database.
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found [list $name $bterm]
        break
      }
    }
  }
  return $found
}

# The partition pin on a port's net, as its box and layer.
proc partition_pin {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
      return [list [$iterm getBBox] $layer]
    }
  }
  error "[$bterm getName] meets no partition pin"
}

# Links under their slices, AXI on the notch's upright edge facing the log.
foreach pair [ports_matching {fault* replay* axi_*}] {
  lassign $pair name bterm
  lassign [partition_pin $bterm] box layer
  if {[string match axi_* $name]} {
    pin_at $name $layer [expr {$notch_x - 0.2}] [on_track [expr {[ord::dbu_to_microns [$box yCenter]] + $axi_shift}] $layer]
  } else {
    pin_at $name M5 [on_track [ord::dbu_to_microns [$box xCenter]] M5] 0.2
  }
}

proc spread {ports layer fixed from to} {
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name [lsort -dictionary $ports] {
    set along [on_track [expr {$from + $step * ($index + 0.5)}] $layer]
    if {$layer eq "M5"} {
      pin_at $name $layer $along $fixed
    } else {
      pin_at $name $layer $fixed $along
    }
    incr index
  }
}

# clk and rst_n in the middle of the channel between slices 1 and 2.
set channel_middle [expr {([ord::dbu_to_microns [[[lindex $slices 1] getBBox] xMax]] + \
  [ord::dbu_to_microns [[[lindex $slices 2] getBBox] xMin]]) / 2.0}]
spread {clk rst_n} M5 0.2 [expr {$channel_middle - 2.0}] [expr {$channel_middle + 2.0}]
# AHB, hclk, hresetn and irq on the notch's horizontal inner edge, nearest
# the corner and so the register block.
set ahb_ports [lmap pair [ports_matching {ahb_* hclk hresetn irq}] {lindex $pair 0}]
spread $ahb_ports M5 [expr {$notch_y - 0.2}] [expr {$notch_x + 1.0}] [expr {$notch_x + 55.0}]
# Test pins on the left edge, level with the channel.
set test_ports [lmap pair [ports_matching {test_mode scan_en scan_in* scan_out*}] {lindex $pair 0}]
spread $test_ports M6 0.2 [expr {$notch_y - 10.0}] [expr {$notch_y + 10.0}]

# TAPS
# The core straps stop at a partition's halo, and so would the rows. A rail on
# that line meets the M5 straps only at their ends and gets no via, so the rows
# that touch a partition's halo from above or below are taken out first.
proc remove_rows_at_halos {} {
  set block [ord::get_db_block]
  set edges {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend edges [list [$box xMin] [$box xMax] [expr {[$box yMin] - [$halo yMin]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach edge $edges {
      lassign $edge x0 x1 bottom top
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
      if {[$box yMax] == $bottom || [$box yMin] == $top} {
        odb::dbRow_destroy $row
        incr removed
        break
      }
    }
  }
  puts "rows: $removed removed at the partitions' halos"
}

remove_rows_at_halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

report_stage floorplan
save_stage floorplan
