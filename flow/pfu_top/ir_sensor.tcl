source flow/pfu_top/setup.tcl

# PARTITION SUPPLY PINS IN PIECES
# The tool injects a macro's current at the centre of each of its pin shapes,
# so a whole M6 strap would carry its share along the strap to the nearest M7
# via. Run-time copies of the abstracts write the supply straps as 1.08 um
# pieces, which spreads the load along them as the partition's own grid does.
# A database brings its own masters, so the placed design is read as DEF over
# the copies.
proc supply_pieces_lef {source target} {
  set handle [open $source]
  set text [read $handle]
  close $handle
  set lines {}
  set supply 0
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN (VDD|VSS)$} $line]} { set supply 1 }
    if {[regexp {^\s*END (VDD|VSS)$} $line]} { set supply 0 }
    if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      for {set x $x0} {$x < $x1 - 1e-6} {set x [expr {$x + 1.08}]} {
        lappend lines [format "%sRECT %.3f %s %.3f %s ;" $indent $x $y0 [expr {min($x + 1.08, $x1)}] $y1]
      }
    } else {
      lappend lines $line
    }
  }
  set handle [open $target w]
  puts $handle [join $lines \n]
  close $handle
}

# STAGE
# The placed database by default; IR_STAGE=final reads the routed one.
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "place"}]
set report_name [expr {$stage eq "place" ? "ir_early" : "ir_$stage"}]
file mkdir $build_dir/ir
exec openroad -no_init -exit -threads 1 << "read_db $build_dir/$stage.odb\nwrite_def $build_dir/ir/$stage.def\n" >@ stdout
open_platform tt
foreach name $partitions {
  supply_pieces_lef $views_dir/$name/views/$name.lef $build_dir/ir/$name.lef
  read_lef $build_dir/ir/$name.lef
  read_liberty $views_dir/$name/views/${name}_tt.lib
}
read_lef $sensor_views/$sensor.lef
read_liberty $sensor_views/${sensor}_tt.lib
read_def $build_dir/ir/$stage.def
level_geometry
set_platform_rc
read_constraints func
# The test inputs are constant in this mode, so their trees draw no current.
set_power_activity -input_ports [get_ports {test_mode scan_en}] -density 0

# RESISTANCE
# The platform gives M8 and M9 none; 0.01 kohm/um at their 0.04 um width is
# 0.4 ohm a square, the figure sign-off takes.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# LOADS
# The slices carry the plan's 3 W/mm2 over their abstracts' area. The log
# carries its memories (two 256x64 at 6 mW, one 64x256 at 10 mW) and its
# placed cells at the slice's logic power per cell. The top's own cells and
# the sensor (3 mA in its Liberty) take OpenSTA's figure at the default
# activity.
set slice_cells 14418                     ;# placed slice, without taps
set log_cells 4154                        ;# placed log, without taps
lassign [master_size pfu_slice] slice_width slice_height
set slice_power [expr {3.0 * $slice_width * $slice_height * 1e-6}]
set slice_logic [expr {$slice_power - 4 * 0.004 - 0.006}]
set log_power [expr {2 * 0.006 + 0.010 + $slice_logic * $log_cells / $slice_cells}]
foreach inst [macro_insts pfu_slice] {
  set_pdnsim_inst_power -inst [$inst getName] -power $slice_power
}
foreach inst [macro_insts pfu_log] {
  set_pdnsim_inst_power -inst [$inst getName] -power $log_power
}
puts [format "loads: slice %.1f mW each, log %.1f mW" [expr {$slice_power * 1e3}] [expr {$log_power * 1e3}]]
report_power

# BUMPS
# Each pad is a 16 um square source; its nodes are the net's M9 straps under it.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VDD_SENSOR -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS VDD_SENSOR} {
  set volts [expr {$net eq "VSS" ? 0.0 : 0.7}]
  set handle [open $build_dir/reports/bumps_$net.loc w]
  foreach site [bump_sites $net] {
    puts $handle "[lindex $site 0], [lindex $site 1], $bump_pad, $volts"
  }
  close $handle
  puts "bumps: $net [llength [bump_sites $net]]"
}

# ANALYSIS
foreach net {VDD VSS VDD_SENSOR} {
  analyze_power_grid -net $net -vsrc $build_dir/reports/bumps_$net.loc \
    -voltage_file $build_dir/reports/ir_$net.csv -error_file $build_dir/reports/ir_$net.errors
}

set sensor_name [[lindex [macro_insts $sensor] 0] getName]

# SECOND SENSOR PAD
# Fed from the second pad alone, the drop at the sensor over its 3 mA is the
# resistance from that bump to the pins.
set handle [open $build_dir/reports/bumps_VDD_SENSOR_second.loc w]
puts $handle "[join [lindex [bump_sites VDD_SENSOR] end] {, }], $bump_pad, 0.7"
close $handle
analyze_power_grid -net VDD_SENSOR -vsrc $build_dir/reports/bumps_VDD_SENSOR_second.loc \
  -voltage_file $build_dir/reports/ir_VDD_SENSOR_second.csv
set handle [open $build_dir/reports/ir_VDD_SENSOR_second.csv]
while {[gets $handle line] >= 0} {
  lassign [split $line ,] inst terminal layer x y voltage
  if {$inst eq $sensor_name} {
    set second_pad_ohm [expr {(0.7 - $voltage) / 0.003}]
  }
}
close $handle

# SENSOR PINS
# The voltage file gives each instance's supply terminals.
set lines {}
set sensor_drops [dict create]
foreach net {VDD_SENSOR VSS} {
  set handle [open $build_dir/reports/ir_$net.csv]
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {$inst ne $sensor_name || $terminal ne $net} continue
    set drop [expr {$net eq "VSS" ? $voltage : 0.7 - $voltage}]
    dict set sensor_drops $net [expr {max([expr {[dict exists $sensor_drops $net] ? [dict get $sensor_drops $net] : 0.0}], $drop)}]
  }
  close $handle
}

# DR-12: at most 1% of the supply at the sensor's supply pins. A pin that
# the voltage file doesn't list fails too.
set failed 0
foreach net {VDD_SENSOR VSS} {
  if {![dict exists $sensor_drops $net]} {
    lappend lines "FAIL sensor $net: no voltage at its pins in the analysis"
    incr failed
    continue
  }
  set drop [dict get $sensor_drops $net]
  set percent [expr {$drop / 0.007}]
  set verdict [expr {$percent <= 1.0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failed }
  lappend lines [format "%s sensor %-10s drop at its pins %.2f mV (%.2f%%, at most 1%%)" $verdict $net [expr {$drop * 1e3}] $percent]
}
lappend lines [format "     sensor VDD_SENSOR from the second pad alone: %.2f ohm" $second_pad_ohm]
set handle [open $build_dir/reports/$report_name.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# SIGN-OFF SOURCES
# The same pads as source points for sign-off: three a strap, at the pad's
# lower edge, centre and upper edge, for the [power] table of its settings.
set half [expr {$bump_pad / 2.0}]
set handle [open $build_dir/reports/power_sources.toml w]
foreach net {VDD VSS VDD_SENSOR} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  set points {}
  foreach site [bump_sites $net] {
    lassign $site cx cy
    foreach shape $straps {
      lassign $shape x0 y0 x1 y1
      if {$x1 <= $cx - $half || $x0 >= $cx + $half || $y1 <= $cy - $half || $y0 >= $cy + $half} continue
      foreach dy [list -$half 0 $half] {
        lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2.0}] [expr {min(max($cy + $dy, $y0), $y1)}]]
      }
    }
  }
  puts $handle "sources.$net = \[[join [lsort -unique $points] {, }]\]"
}
close $handle

if {$failed} {
  error "$failed sensor supply checks failed"
}
