source flow/$::env(DESIGN)/setup.tcl

# The hand-off constraints name each budget's reference register outright, so
# that any timer reads them without the sign-off installation's helper. The
# register is the one that helper picks on the routed layout at SS.
set mode $::env(SDC_MODE)
open_stage final ss
read_spef $build_dir/reports/final_ss.spef
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

# REFERENCE PINS
set handle [open constraints/$design/$mode.sdc]
set text [read $handle]
close $handle
set words {}
set lines {}
foreach line [split $text \n] {
  if {[regexp {^source \S*/sdc\.tcl$} $line]} {
    lappend lines "# Each budget counts from the clock pin of the register nearest the mean"
    lappend lines "# clock arrival at SS on the routed layout."
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    set found [at_mean_arrival $clock]
    if {[llength $found] != 4} {
      error "$mode: $clock has no register to reference"
    }
    lassign $found - name - pin
    dict set words $variable "-clock $name -reference_pin \[get_pins {[sta::get_full_name $pin]}\]"
    continue
  }
  dict for {variable replacement} $words {
    set line [string map [list "{*}\$$variable" $replacement] $line]
  }
  lappend lines $line
}

# Every line that still needs the helper stops the hand-off.
foreach line $lines {
  if {[string match #* [string trim $line]]} continue
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|\{\*\}\$|sdc\.tcl} $line]} {
    error "$mode: unresolved line: $line"
  }
}
set handle [open $::env(SDC_OUT) w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "handoff sdc: $mode of $design with [dict size $words] reference pins"
