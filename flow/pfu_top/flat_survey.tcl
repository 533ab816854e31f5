# FLAT SURVEY FOR THE TOP'S LAST ECO
# One session a corner and mode, in sta, on the whole design: the top's
# netlist and SPEF as the ECO's first session wrote them from the routed top,
# and each partition's routed netlist and SPEF (flow/checks/flat_design.tcl).
# The top alone sees each partition through its timing view, which gives a
# partition's input a hold figure from its shortest path, and flat
# timing can read a few ps apart from that. This survey lists what only flat
# timing shows, for flow/pfu_top/flat_eco.tcl to act on, in three kinds of
# session:
#
#   SURVEY=short (SS): the flat setup endpoints under the limit whose path
#   passes a top hold buffer, with the buffers and the endpoint's partition
#   (top for the top's own registers).
#
#   SURVEY=hold (FF): each point where a delay at the top would lift a flat
#   hold path under the limit, with the worst flat hold slack through it.
#   A point is the top register's data pin where the endpoint is a top
#   register, or the top net into a partition's pin where the endpoint lies
#   inside that partition; paths that stay inside one partition have no such
#   point and are only counted. Then, for each buffer that the short sessions
#   listed, the worst flat hold slack through it into each partition and
#   into the top's own registers.
#
#   SURVEY=setup (SS): the worst flat setup slack through each point that
#   the hold sessions listed.
#
# SURVEY_INPUTS names the earlier sessions' files.
# Each line is a Tcl list. The file is written whole or not at all.
source flow/checks/flat_design.tcl

set survey $::env(SURVEY)
set limit $::env(SURVEY_LIMIT)             ;# ps, the unit of the Liberty that sta reads first
set output $::env(SURVEY_OUTPUT)
file delete -force $output

proc partition_of {name} {
  foreach instance [dict keys $::instances] {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return ""
}

# The path's pins from the start point on: the data path of a register starts
# at its clock pin, and the clock path in front of it is left out.
proc data_pins {path} {
  set names [lreverse [lmap pin [$path pins] {get_full_name $pin}]]
  set start 0
  for {set index 0} {$index < [llength $names]} {incr index} {
    set pin [get_pins -quiet [lindex $names $index]]
    if {[llength $pin] && [get_property $pin is_clock]} {
      set start $index
    }
  }
  return [lrange $names $start end]
}

# The top hold buffers on a path: top-level instances whose name starts with
# hold, as the route stage's repair names them.
proc top_hold_buffers {names} {
  set found {}
  foreach name $names {
    if {[regexp {^(hold[0-9]+)/Y$} $name -> instance]} {
      lappend found $instance
    }
  }
  return $found
}

# A path's point, or "" for one that stays inside a partition. The point of
# an endpoint inside a partition is the last top-level output pin on the path
# with that partition's pin next.
proc path_point {endpoint names} {
  set partition [partition_of $endpoint]
  if {$partition eq ""} {
    return [list pin $endpoint ""]
  }
  set point ""
  for {set index 0} {$index < [llength $names] - 1} {incr index} {
    set name [lindex $names $index]
    set next [lindex $names [expr {$index + 1}]]
    if {[partition_of $name] eq "" && [string match $partition/* $next]} {
      set point [list load $name $partition]
    }
  }
  return $point
}

proc worst_ps {side through} {
  set worst 1e6
  foreach end [find_timing_paths -path_delay $side -through $through -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

# The lines of one kind in the files of the earlier sessions.
proc listed_lines {kind} {
  set found {}
  foreach file $::env(SURVEY_INPUTS) {
    set handle [open $file]
    foreach entry [split [string trim [read $handle]] \n] {
      if {[lindex $entry 0] eq $kind} {
        lappend found $entry
      }
    }
    close $handle
  }
  return $found
}

set lines {}
set instances [open_flat $::env(CORNER)]
set ::clock_tree_built 1
read_flat_constraints [input_file SDC]
set_propagated_clock [all_clocks]
if {[llength $::failures]} {
  error "flat survey: [join $::failures {; }]"
}

if {$survey eq "hold"} {
  set points [dict create]
  set inside 0
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit]
  foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    set point [path_point $endpoint [data_pins [$end path]]]
    if {$point eq ""} {
      incr inside
      continue
    }
    if {![dict exists $points $point] || $slack < [dict get $points $point]} {
      dict set points $point $slack
    }
  }
  dict for {point slack} $points {
    lappend lines [list point {*}$point [format %.2f $slack]]
  }
  lappend lines [list inside $inside]
  set buffers {}
  foreach entry [listed_lines short] {
    lappend buffers {*}[lindex $entry 3]
  }
  foreach name [lsort -unique $buffers] {
    set worst [dict create]
    foreach end [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 1000] {
      set group [partition_of [get_full_name [$end pin]]]
      if {$group eq ""} { set group top }
      set slack [expr {[$end slack] * 1e12}]
      if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
      }
    }
    dict for {group slack} $worst {
      lappend lines [list through $name $group [format %.2f $slack]]
    }
  }
} elseif {$survey eq "short"} {
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $limit] {
    set buffers [top_hold_buffers [data_pins [$end path]]]
    if {[llength $buffers]} {
      set endpoint [get_full_name [$end pin]]
      set group [partition_of $endpoint]
      if {$group eq ""} { set group top }
      lappend lines [list short $endpoint [format %.2f [expr {[$end slack] * 1e12}]] $buffers $group]
    }
  }
} elseif {$survey eq "setup"} {
  foreach entry [listed_lines point] {
    lassign $entry - kind name partition
    lappend lines [list setup $kind $name $partition [format %.2f [worst_ps max [get_pins $name]]]]
  }
} else {
  error "flat survey: SURVEY is short, hold or setup, not $survey"
}

set handle [open $output.tmp w]
foreach line $lines {
  puts $handle $line
}
close $handle
file rename -force $output.tmp $output
puts "flat survey: $survey at $::env(CORNER) in $::env(MODE), [llength $lines] lines in $output"
