source flow/$::env(DESIGN)/setup.tcl

# One corner a session, on extracted parasitics of the routed database.
set corner $::env(REPORT_CORNER)
open_stage final $corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# The timer sees the extracted wires only once they are read back as SPEF;
# without that the log's setup read 147 ps where it has 57.
write_spef $build_dir/reports/final_$corner.spef
read_spef $build_dir/reports/final_$corner.spef
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# TIMING
set lines {}
lappend lines [format "%-3s setup  WNS %7.1f ps  TNS %9.1f ps" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
lappend lines [format "%-3s hold   WNS %7.1f ps  TNS %9.1f ps" $corner \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

# CLOCK
# With one corner loaded, the session names it itself.
lassign [::clock_arrival::measure clk] clock pins means
set scene [lindex [dict keys $means] 0]
set arrivals [lmap {pin corners} $pins {dict get $corners $scene}]
set mean [dict get $means $scene]
lappend lines [format "%-3s clock  mean latency %.1f ps, registers from %.1f to %.1f ps" $corner \
  [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$arrivals] * 1e12}] [expr {[tcl::mathfunc::max {*}$arrivals] * 1e12}]]

# LAYOUT
set counts [cell_counts]
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { incr buffers }
}
set violations 0
if {[file exists $build_dir/reports/route_eco.drc.rpt]} {
  set handle [open $build_dir/reports/route_eco.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
lappend lines [format "    cells  %d (hold buffers %d), cell area %.0f um2, utilization %.1f%%" \
  [dict get $counts cells] $buffers [dict get $counts area] [utilization]]
lappend lines [format "    route  router violations %d" $violations]

set handle [open $build_dir/reports/final_$corner.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
report_checks -path_delay max -group_path_count 10 -digits 1 > $build_dir/reports/final_$corner.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/final_$corner.hold.txt
