source flow/pfu_top/setup.tcl

# STAGE
# The placed database by default; IR_STAGE=final reads the routed one.
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "place"}]
set report_name [expr {$stage eq "place" ? "ir_early" : "ir_$stage"}]
# The partitions' abstracts carry their supply pins in pieces, so the load
# is spread along each M6 strap.
open_level_stage $stage tt
read_constraints func
# The test inputs are constant in this mode, so their trees draw no current.
set_power_activity -input_ports [get_ports {test_mode scan_en}] -density 0

# RESISTANCE
# The platform gives M8 and M9 none; 0.01 kohm/um at their 0.04 um width is
# 0.4 ohm a square, the figure sign-off takes.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# LOADS
# Each partition draws the power of its own sign-off run, and the top's own
# cells take OpenSTA's figure at the default activity. A partition without
# that figure stops the run. The sensor draws its 3 mA at 0.7 V, which its
# Liberty leaves to the specification's macro power.
package require json
foreach name $partitions {
  set report $::env(PARTITION_SIGNOFF)/$name-full/report.json
  if {![file exists $report]} {
    error "loads: $report is missing, so $name has no measured power"
  }
  set handle [open $report]
  set figures [dict get [json::json2dict [read $handle]] figures]
  close $handle
  set watts [expr {[dict get $figures power_mw] * 1e-3}]
  foreach inst [macro_insts $name] {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
  puts [format "loads: %s %.1f mW each, from %s" $name [expr {$watts * 1e3}] $report]
}
set sensor_power 2.1e-3                   ;# W
set_pdnsim_inst_power -inst [[lindex [macro_insts $sensor] 0] getName] -power $sensor_power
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

# RAILS
# The worst drop of each rail over every instance's supply terminal, for
# comparison with sign-off's figure on the routed top.
set lines {}
foreach net {VDD VSS} {
  set worst 0.0
  set place ""
  set handle [open $build_dir/reports/ir_$net.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net eq "VSS" ? $voltage : 0.7 - $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set place "$inst ($x, $y)"
    }
  }
  close $handle
  lappend lines [format "     rail   %-10s worst drop %.2f mV (%.2f%%) at %s" $net [expr {$worst * 1e3}] [expr {$worst / 0.007}] $place]
}

# SENSOR PINS
# The voltage file gives each instance's supply terminals.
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
