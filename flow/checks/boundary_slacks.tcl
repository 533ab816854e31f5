source flow/checks/flat_design.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set stem $::env(STEM)
file mkdir [file dirname $stem]
file delete -force $stem.line $stem.csv $stem.paths.txt

# The budget tables give setup slack at SS and hold slack at FF only.
set checks {ss {setup max} ff {hold min}}

# PORT GROUPS
# The groups are those of the budget tables, read by budgets.tcl itself in an
# interpreter of its own, so that its procs stay apart from the timer's. Its
# exit is turned into an error, and its document is dropped.
proc budget_exit {{code 0}} {
  error "flow/checks/budgets.tcl stopped with status $code"
}

proc budget_tables {constraints} {
  set budgets [interp create]
  interp alias $budgets exit {} budget_exit
  $budgets eval {
    rename puts document_puts
    proc puts {args} {
      if {"stderr" in [lrange $args 0 end-1]} {
        document_puts {*}$args
      }
    }
  }
  $budgets eval [list set argv [list -constraints $constraints]]
  set status [catch {$budgets eval {source flow/checks/budgets.tcl; set tables}} tables]
  interp delete $budgets
  if {$status} {
    error $tables
  }
  return $tables
}

# Worst slack of the paths through the pins, 1 s with none.
proc worst_slack {side pins} {
  set worst 1.0
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack])}]
  }
  return $worst
}

proc slack_ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set rows {}
set status [catch {
  if {![dict exists $checks $corner]} {
    error "corner $corner has no budget check"
  }
  lassign [dict get $checks $corner] check side
  set run ""
  if {[info exists ::env(RUN)]} {
    set run [string trim $::env(RUN)]
  }
  if {$run eq "" || [string first , $run] >= 0} {
    error "RUN must name the run, without a comma"
  }
  set tables [budget_tables [input_file CONSTRAINTS]]

  set instances [open_flat $corner]
  set ::clock_tree_built 1
  read_flat_constraints [input_file SDC]
  set_propagated_clock [all_clocks]

  # SLACK PER GROUP
  # Paths are taken through the hierarchical pins of every copy of the
  # partition, one copy at a time, and the worst copy gives the row. A bit
  # that the netlist lacks on any copy fails the session.
  set table {}
  foreach partition [dict keys $tables] {
    set copies [lsort [lmap {instance level} $instances { expr {$level eq $partition ? $instance : [continue]} }]]
    foreach group [dict get $tables $partition $mode rows] {
      set name [dict get $group name]
      set worst 1.0
      set worst_copy ""
      foreach instance $copies {
        set pins {}
        set missing {}
        foreach bit [dict get $group bits] {
          set pin [get_pins -quiet "$instance/$bit"]
          if {[llength $pin] != 1} {
            lappend missing $bit
          } else {
            lappend pins $pin
          }
        }
        if {[llength $missing]} {
          fail "$partition $mode $name: no pin on $instance for [first_lines [join $missing \n] 4]"
          continue
        }
        set slack [worst_slack $side $pins]
        lappend table [format "%-10s %-16s %-9s %s" $partition $name $instance \
          [expr {abs($slack) > 1e-3 ? "none" : [slack_ps $slack]}]]
        if {$slack < $worst} {
          set worst $slack
          set worst_copy $instance
          set worst_pins $pins
        }
      }

      # A group without a constrained path gets a comment, which the budget
      # generator skips, in place of a row.
      if {abs($worst) > 1e-3} {
        lappend rows "# $partition,$mode,$name,$corner,$check: no constrained path through [join $copies {, }]"
        continue
      }
      lappend rows [join [list $partition $mode $name $corner $check [slack_ps $worst] $run] ,]
      set handle [open $stem.paths.txt a]
      puts $handle "$partition $mode $name $corner $check: worst on $worst_copy"
      close $handle
      report_checks -through $worst_pins -path_delay $side -group_path_count 1 -digits 1 -fields {slew cap} >> $stem.paths.txt
    }
  }
  puts [join $table \n]
} message]
if {$status} {
  fail $message
}

# RESULT
# The rows are written only when the session passes, so that a failed session
# leaves nothing for the concatenation.
set found [llength [lsearch -all -not $rows "#*"]]
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set head [format "%-4s slacks %-3s %-5s" $verdict $corner $mode]
if {[llength $failures]} {
  set line "$head [lindex $failures 0]"
} else {
  set line "$head $check: $found groups with a constrained path, [expr {[llength $rows] - $found}] without, in $stem.csv"
  set handle [open $stem.csv w]
  puts $handle [join $rows \n]
  close $handle
}
set handle [open $stem.line w]
puts $handle $line
foreach failure [lrange $failures 1 end] {
  puts $handle "     $failure"
}
close $handle
puts $line
exit [expr {[llength $failures] ? 1 : 0}]
