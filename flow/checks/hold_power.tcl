source flow/$::env(DESIGN)/setup.tcl

set database $::env(ODB)
set reset_ports $::env(RESET_PORTS)
set mode_ports $::env(MODE_PORTS)
if {![info exists partitions]} { set partitions {} }

if {![file readable $database]} {
  puts "FAIL $design: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# CELL KINDS
proc master_of {inst} { [$inst getMaster] getName }
proc is_flop {inst} { regexp {^(DFF|SDF)} [master_of $inst] }
proc is_gate {inst} { string match ICG* [master_of $inst] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [master_of $inst] }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# FINAL PINS
# The pins that a net reaches through buffers and inverters, as kind and
# pin name. An inverter is passed as well, since a synchronizer's QN reaches
# the next stage's D through one.
set reached {}
proc final_pins {net} {
  global reached macros partitions
  set key [$net getId]
  if {[dict exists $reached $key]} { return [dict get $reached $key] }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} continue
    lappend found [list [expr {[string match scan_out* [$bterm getName]] ? "scan" : "port"}] [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set name [$inst getName]/$pin
    set master [master_of $inst]
    if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
      lappend found {*}[final_pins [output_net $inst]]
    } elseif {$master in $macros} {
      lappend found [list memory $name]
    } elseif {$master in $partitions} {
      if {[string match scan_in* $pin]} {
        lappend found [list scan $name]
      } elseif {$pin in $::reset_ports} {
        lappend found [list reset $name]
      } elseif {$pin in {scan_en test_mode}} {
        lappend found [list test $name]
      } else {
        lappend found [list functional $name]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      lappend found [list block $name]
    } elseif {[is_flop $inst] || [is_gate $inst]} {
      switch -- $pin {
        SI { lappend found [list scan $name] }
        D - ENA { lappend found [list functional $name] }
        SE { lappend found [list test $name] }
        default { lappend found [list reset $name] }
      }
    } else {
      lappend found [list logic $name]
    }
  }
  dict set reached $key $found
  return $found
}

# RESET NETS
# A net carries a reset when its cone, through buffers and inverters, starts
# at a reset port, at a flop with an asynchronous clear or preset (only the
# synchronizers' stages have one), at a flop whose D is a reset net (a
# registered reset), or at a gate whose every input is a reset net or a mode
# port (the synchronizer's output gate takes test_mode).
proc root {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} { return {none {}} }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} { return [list cell $inst] }
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set next [$input getNet] }
    }
    if {$next eq "NULL"} { return {none {}} }
    set net $next
  }
}

set resets {}
proc reset_net {net} {
  global resets reset_ports mode_ports
  set key [$net getId]
  if {[dict exists $resets $key]} { return [dict get $resets $key] }
  dict set resets $key 0
  lassign [root $net] kind object
  set verdict 0
  if {$kind eq "port"} {
    set verdict [expr {$object in $reset_ports ? 1 : ($object in $mode_ports ? "mode" : 0)}]
  } elseif {$kind eq "cell" && [[$object getMaster] isBlock]} {
    set verdict 0
  } elseif {$kind eq "cell" && [is_flop $object]} {
    if {[$object findITerm RESETN] ne "NULL" || [$object findITerm SETN] ne "NULL"} {
      set verdict 1
    } elseif {[set data [pin_net $object D]] ne "NULL"} {
      set verdict [expr {[reset_net $data] eq "1"}]
    }
  } elseif {$kind eq "cell"} {
    set inputs {}
    foreach iterm [$object getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend inputs [reset_net [$iterm getNet]]
      if {[lindex $inputs end] eq "0"} break
    }
    set verdict [expr {"1" in $inputs && "0" ni $inputs}]
  }
  dict set resets $key $verdict
  return $verdict
}

# HOLD BUFFERS
# A buffer whose final pins are all scan stitches counts as scan, even on a
# reset register's output. Otherwise a buffer on a reset net, or one that
# reaches a reset pin, counts as reset, and any other takes the first class
# in this order that one of its final pins has.
set order {reset scan memory functional other}
set hold_buffers {}
set causes {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
  }
  set output [output_net $inst]
  if {$input eq "NULL" || $output eq "NULL"} {
    puts "FAIL $design: hold buffer [$inst getName] is not connected"
    exit 1
  }
  set pins [final_pins $output]
  set kinds [lsort -unique [lmap pin $pins {lindex $pin 0}]]
  if {$kinds eq "scan"} {
    set cause scan
    set detail scan
  } elseif {[reset_net $input] eq "1" || "reset" in $kinds} {
    set cause reset
    set detail reset
  } else {
    set cause other
    foreach class {scan memory functional} {
      if {$class in $kinds} { set cause $class; break }
    }
    set detail $cause
    if {$cause eq "other"} {
      foreach kind {port test block logic} {
        if {$kind in $kinds} { set detail $kind; break }
      }
      if {![llength $pins]} { set detail unloaded }
    }
  }
  dict set causes [$inst getName] [list $cause $detail [llength $pins]]
  dict incr hold_buffers $cause
}

# CLOCK NETWORK
# The cells that drive a CLOCK net, and the dummy loads that clock tree
# synthesis hangs on one with nothing on their output.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [$inst getName] 1
    } elseif {[output_net $inst] eq "NULL" && ![is_flop $inst] && ![[$inst getMaster] isBlock]} {
      dict set clock_cells [$inst getName] 1
    }
  }
}

# CELLS
# One row an instance, named as sign-off's power table names it.
set rows {}
set area_unit [expr {double([$block getDbUnitsPerMicron]) ** 2}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $area_unit}]
  if {[dict exists $causes $name]} {
    lassign [dict get $causes $name] cause detail loads
    set role hold
  } else {
    lassign {- - 0} cause detail loads
    if {[dict exists $clock_cells $name]} {
      set role clock
    } elseif {[is_flop $inst]} {
      set role register
    } elseif {[$master isBlock]} {
      set role macro
    } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      set role physical
    } else {
      set role logic
    }
  }
  lappend rows [join [list [string map {\\ {}} $name] [$master getName] [format %.6f $area] $role $cause $detail $loads] \t]
}
set cells_file $::env(CELLS)
set handle [open $cells_file.tmp w]
puts $handle [join {instance cell area_um2 role cause detail final_pins} \t]
puts $handle [join $rows \n]
close $handle
file rename -force $cells_file.tmp $cells_file

set counts [cell_counts]
puts [format "PASS %s: cells %d, hold buffers %d (%s), clock network %d" $design [dict get $counts cells] \
  [dict size $causes] [join [lmap class $order {format "%s %d" $class [expr {[dict exists $hold_buffers $class] ? [dict get $hold_buffers $class] : 0}]}] {, }] \
  [dict size $clock_cells]]
