source flow/checks/flat_design.tcl

set limit 25.0                              ;# percent of standard cells
set summary $::env(SUMMARY)

# COUNTING RULE
# Standard cells are the kit's cells. Taps and fill carry no logic and macros
# are no standard cells, so none of them count.
proc counts {cells} {
  global physical_only
  set standard 0
  set slvt 0
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} continue
    set skip 0
    foreach pattern $physical_only {
      if {[string match $pattern $master]} { set skip 1 }
    }
    if {$skip} continue
    incr standard
    if {[string match *_SL $master]} { incr slvt }
  }
  return [list $standard $slvt]
}

# A level fails on its share, and on any failure since its count began.
proc share_line {name standard slvt since} {
  global limit failures
  if {$standard == 0} {
    fail "$name: no standard cells"
    return [format "FAIL %-10s no standard cells" $name]
  }
  set share [expr {100.0 * $slvt / $standard}]
  if {$share > $limit} {
    fail "$name: SLVT [format %.1f $share]% over $limit%"
  }
  set verdict [expr {[llength $failures] > $since ? "FAIL" : "PASS"}]
  return [format "%-4s %-10s SLVT %6d of %7d standard cells  %5.1f%%  (limit %.0f%%)" $verdict $name $slvt $standard $share $limit]
}

set lines {}
set status [catch {
  read_flat_libs ss

  # EACH LEVEL ALONE
  # A level's own cells, with its partitions and macros left aside. The link
  # consumes the netlists read before it, so each level reads its own anew.
  set levels [list {*}$partitions $top]
  foreach level $levels {
    set since [llength $failures]
    if {[catch {read_verilog [input_file NETLIST_$level]} message]} {
      fail "$level: $message"
      lappend lines [format "FAIL %-10s %s" $level $message]
      continue
    }
    set read($level) 1
    link_checked $level $partitions
    lassign [counts [get_cells *]] standard slvt
    lappend lines [share_line $level $standard $slvt $since]
  }

  # WHOLE DESIGN
  # Every copy of a partition counts, as linked under the top.
  if {[array size read] == [llength $levels]} {
    set since [llength $failures]
    link_flat
    lassign [counts [get_cells -hierarchical -filter "is_hierarchical == 0" *]] standard slvt
    lappend lines [share_line design $standard $slvt $since]
  } else {
    lappend lines [format "FAIL %-10s not every level's netlist is there" design]
    fail "design: not every level's netlist is there"
  }
} message]
if {$status} {
  fail $message
  lappend lines "FAIL $message"
}

set handle [open $summary w]
puts $handle [join $lines \n]
foreach failure $failures {
  puts $handle "     $failure"
}
close $handle
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
