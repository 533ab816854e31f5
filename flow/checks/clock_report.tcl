set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set stem $::env(STEM)
set slew_corner $::env(SLEW_CORNER)
set slew_limit $::env(SLEW_LIMIT)
set corners $::env(CORNERS)
file mkdir [file dirname $stem]
file delete -force $stem.line $stem.slew

if {[info commands ::ord::get_db] ne ""} {
  source flow/$level/setup.tcl
}
source flow/checks/flat_design.tcl

# TRANSITION LIMITS
# The SDC's set_max_transition -clock_path values are noted per clock as the
# SDC is read, so that the limit comes from the file and nowhere else.
set transition_limits {}
rename ::set_max_transition ::clock_report_set_max_transition
proc ::set_max_transition {args} {
  set value ""
  set objects {}
  set clock_path 0
  foreach arg $args {
    if {$arg eq "-clock_path"} {
      set clock_path 1
    } elseif {[string match -* $arg]} {
      continue
    } elseif {$value eq ""} {
      set value $arg
    } else {
      set objects $arg
    }
  }
  if {$clock_path} {
    foreach clock [get_clocks -quiet $objects] {
      set name [get_property $clock name]
      if {![dict exists $::transition_limits $name] || $value < [dict get $::transition_limits $name]} {
        dict set ::transition_limits $name $value
      }
    }
  }
  uplevel 1 [list ::clock_report_set_max_transition {*}$args]
}

# CLOCK NETWORK
# Every leaf pin that carries a clock: ports of buffers, inverters, gates and
# the sinks' clock pins.
proc network_pins {} {
  set cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
  set pins {}
  foreach pin [get_pins -quiet -of_objects $cells] {
    if {[sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# MACRO AND REGISTER PINS
# A macro is every leaf cell that is no kit cell, such as a memory or the
# sensor. A memory whose Liberty makes it sequential is among the registers
# of all_registers too, and is counted with the macros alone.
proc macro_pins {} {
  set pins {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name !~ *_ASAP7_75t_*" *] {
    if {[get_property $cell is_hierarchical]} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc register_pins {macros} {
  set skipped {}
  foreach pin $macros {
    dict set skipped [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $skipped [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Lowest, mean and highest of a list of arrivals, each led by its figure and
# the pin's name, with the pins of the lowest and the highest.
proc spread {arrivals} {
  set sorted [lsort -real -index 0 $arrivals]
  set total 0.0
  foreach arrival $sorted {
    set total [expr {$total + [lindex $arrival 0]}]
  }
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  return [list $low [expr {$total / [llength $sorted]}] $high $low_pin $high_pin]
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_property $clock name}]
}

# SLEW AT THE OTHER CORNERS
# Each session leaves its worst clock-pin slew per clock in STEM.slew, and the
# typical session, which runs last, prints those of the same level and mode.
# A session deletes its file first, so a figure is never one of an older run.
proc corner_slew {other name} {
  regsub "\\.$::corner\\.$::mode\$" $::stem ".$other.$::mode.slew" file
  if {![file readable $file]} {
    return "$other no figure"
  }
  set handle [open $file]
  set figures [read $handle]
  close $handle
  if {![dict exists $figures $name]} {
    return "$other no figure"
  }
  return [format "%s %.1f ps" $other [lindex [dict get $figures $name] 0]]
}

set lines {}
set slews {}
set status [catch {
  if {![string is double -strict $slew_limit]} {
    error "SLEW_LIMIT is no figure in ps: $slew_limit"
  }
  foreach variable {SKEW_LIMIT SKEW_CORNER SKEW_CLOCKS} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
      error "$variable is not set"
    }
  }
  set skew_limit $::env(SKEW_LIMIT)
  set skew_corner $::env(SKEW_CORNER)
  set skew_clocks $::env(SKEW_CLOCKS)
  if {![string is double -strict $skew_limit] || !($skew_limit >= 0 && $skew_limit < 1e6)} {
    error "SKEW_LIMIT is no figure in ps: $skew_limit"
  }
  if {$skew_corner ni $corners} {
    error "SKEW_CORNER $skew_corner is none of the corners $corners"
  }
  if {[info commands ::ord::get_db] ne ""} {
    open_platform $corner
    read_db [input_file ODB]
    set messages [capture {read_spef [input_file SPEF]}]
    set warnings [lsearch -all -inline -nocase [split $messages \n] *warning*]
    if {[llength $warnings]} {
      fail "SPEF: [llength $warnings] warnings: [first_lines [join $warnings \n] 3]"
    }
    check_annotation
  } else {
    open_flat $corner
  }
  set ::clock_tree_built 1
  read_flat_constraints [input_file SDC]
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  # INSERTION DELAY
  # The arrival of the rising edge at each sink, midway between its early and
  # late arrival, kept apart for registers and macros. A sink that a clock
  # reaches with no rising edge is counted apart, since none of its paths are
  # timed.
  set macros [macro_pins]
  set registers [register_pins $macros]
  array set arrivals {registers {} macros {}}
  set edgeless {}
  foreach kind {registers macros} {
    foreach pin [set $kind] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      foreach name [clock_names $pin] {
        if {abs($early) > 1e6 || abs($late) > 1e6} {
          dict lappend edgeless $name [get_full_name $pin]
          continue
        }
        set arrival [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
        if {$kind eq "macros"} {
          lappend arrival [get_property [get_cells -of_objects $pin] ref_name]
        }
        dict lappend arrivals($kind) $name $arrival
      }
    }
  }

  # SLEW
  # An SDC limit holds at every pin of the tree and at every corner. The
  # sign-off limit holds at the sinks' clock pins, at the typical corner.
  set over {}
  foreach pin [network_pins] {
    set slew [get_property $pin slew_max]
    foreach name [clock_names $pin] {
      if {[dict exists $transition_limits $name] && $slew > [dict get $transition_limits $name]} {
        dict lappend over $name [list $slew [get_full_name $pin]]
      }
    }
  }
  set transitions {}
  set over_signoff {}
  foreach pin [concat $registers $macros] {
    set slew [get_property $pin slew_max]
    foreach name [clock_names $pin] {
      if {![dict exists $transitions $name] || $slew > [lindex [dict get $transitions $name] 0]} {
        dict set transitions $name [list $slew [get_full_name $pin]]
      }
      if {$corner eq $slew_corner && $slew > $slew_limit} {
        dict lappend over_signoff $name [list $slew [get_full_name $pin]]
      }
    }
  }

  # TWO LINES A CLOCK
  # The clock line carries the registers, the line below it the macros. A
  # failure of the session fails every clock, that of one clock its own line.
  set session_failures [llength $failures]
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set limit [expr {[dict exists $transition_limits $name] ? "[dict get $transition_limits $name] ps in the SDC" : "none in the SDC"}]
    set register_arrivals {}
    set macro_arrivals {}
    if {[dict exists $arrivals(registers) $name]} {
      set register_arrivals [dict get $arrivals(registers) $name]
    }
    if {[dict exists $arrivals(macros) $name]} {
      set macro_arrivals [dict get $arrivals(macros) $name]
    }
    if {![llength $register_arrivals] && ![llength $macro_arrivals]} {
      fail "$level $corner $mode $name: reaches no register or macro"
      lappend lines [format "FAIL %-9s %-3s %-5s %-7s reaches no register or macro" $level $corner $mode $name]
      continue
    }
    lassign {0.0 none} worst worst_pin
    if {[dict exists $transitions $name]} {
      lassign [dict get $transitions $name] worst worst_pin
    }
    dict set slews $name [list $worst $worst_pin]
    set beside ""
    if {$corner eq $slew_corner} {
      set others {}
      foreach other $corners {
        if {$other ne $corner} {
          lappend others [corner_slew $other $name]
        }
      }
      set beside " ([join $others {, }])"
    }
    set verdict [expr {$session_failures ? "FAIL" : "PASS"}]
    if {[dict exists $edgeless $name]} {
      set verdict FAIL
      set pins [dict get $edgeless $name]
      fail "$level $corner $mode $name: [llength $pins] sinks get no rising edge, such as [lindex $pins 0]"
    }
    if {[dict exists $over $name]} {
      set verdict FAIL
      set pins [lsort -real -decreasing -index 0 [dict get $over $name]]
      fail [format "%s %s %s %s: %d clock pins over %s, worst %.1f ps at %s" $level $corner $mode $name \
        [llength $pins] $limit {*}[lindex $pins 0]]
    }
    if {[dict exists $over_signoff $name]} {
      set verdict FAIL
      set pins [lsort -real -decreasing -index 0 [dict get $over_signoff $name]]
      fail [format "%s %s %s %s: %d clock pins over the sign-off limit of %s ps at %s, worst %.1f ps at %s" \
        $level $corner $mode $name [llength $pins] $slew_limit $slew_corner {*}[lindex $pins 0]]
    }

    # Register skew
    set judged [expr {$name in $skew_clocks}]
    if {[llength $register_arrivals]} {
      lassign [spread $register_arrivals] low mean high low_pin high_pin
      set skew [expr {$high - $low}]
      set insertion [format "insertion %5.1f / %5.1f / %5.1f ps  skew %5.1f ps" $low $mean $high $skew]
      if {!$judged} {
        append insertion ", limit on [join $skew_clocks {, }] only"
      } elseif {$corner ne $skew_corner} {
        append insertion ", limit applies at $skew_corner"
      } else {
        append insertion ", limit $skew_limit ps at $skew_corner"
        if {$skew > $skew_limit} {
          set verdict FAIL
          fail [format "%s %s %s %s: register skew %.1f ps over the limit of %s ps, earliest %.1f ps at %s, latest %.1f ps at %s" \
            $level $corner $mode $name $skew $skew_limit $low $low_pin $high $high_pin]
        }
      }
    } else {
      set insertion "insertion none"
      if {$judged} {
        set verdict FAIL
        fail "$level $corner $mode $name: reaches no register, so its skew cannot be judged"
      }
    }
    lappend lines [format "%-4s %-9s %-3s %-5s %-7s registers %5d  %s  clock-pin slew %5.1f ps at %s%s, limit %s ps at %s, %s" \
      $verdict $level $corner $mode $name [llength $register_arrivals] $insertion \
      $worst $worst_pin $beside $slew_limit $slew_corner $limit]

    # Macros and their lead on the register mean
    set masters {}
    foreach arrival $macro_arrivals {
      dict incr masters [lindex $arrival 2]
    }
    set kinds [join [lmap {master count} [lsort -stride 2 $masters] {list $master $count}] {, }]
    if {![llength $macro_arrivals]} {
      set figures "arrival none"
    } else {
      lassign [spread $macro_arrivals] macro_low macro_mean macro_high
      set figures [format "arrival %5.1f / %5.1f / %5.1f ps" $macro_low $macro_mean $macro_high]
      if {[llength $register_arrivals]} {
        append figures [format "  lead on the register mean %5.1f / %5.1f / %5.1f ps" \
          [expr {$mean - $macro_high}] [expr {$mean - $macro_mean}] [expr {$mean - $macro_low}]]
      } else {
        append figures "  no register to lead"
      }
      append figures "  ($kinds)"
    }
    lappend lines [format "%-4s %-9s %-3s %-5s %-7s macros    %5d  %s" \
      "" $level $corner $mode $name [llength $macro_arrivals] $figures]
  }
} message]
if {$status} {
  fail $message
  lappend lines [format "FAIL %-9s %-3s %-5s %s" $level $corner $mode $message]
}

if {[dict size $slews]} {
  set handle [open $stem.slew w]
  puts $handle $slews
  close $handle
}

set handle [open $stem.line w]
puts $handle [join $lines \n]
foreach failure $failures {
  puts $handle "     $failure"
}
close $handle
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
