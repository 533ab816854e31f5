# ROUTING ECO
# The detailed route's last markers are mended on the routed database: every
# signal net that the router's own report names loses its wires and is routed
# again with the rest of the routing in place. Supply nets are never touched,
# so a marker against the grid moves the signal wire. A route with no markers
# passes through unchanged. The thread count is pinned, so a run repeats.
# The database is saved before the wires are extracted, since extraction drops
# the router's patches; the SPEF serves the timing ECO
# (flow/lib/timing_eco.tcl), a session of its own that never extracts.
set eco_threads 4
set eco_iterations 10
source flow/$::env(DESIGN)/setup.tcl

# The routed database and its router report; a level with a stage between the
# route and this one names it in ECO_INPUT.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
open_stage $eco_input

proc marker_nets {report} {
  if {![file exists $report]} {
    error "route eco: $report is missing, so the route's markers are unknown"
  }
  set handle [open $report]
  set nets {}
  set markers 0
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} { incr markers }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # Split by hand: read as a Tcl list, the names would lose their
      # backslashes.
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
  }
  close $handle
  return [list $markers [lsort -unique $nets]]
}

set block [ord::get_db_block]
lassign [marker_nets $build_dir/reports/$eco_input.drc.rpt] markers names
puts "route eco: $markers markers from the route"
set ripped 0
foreach name $names {
  # The report writes a net's name as the database holds it, brackets
  # escaped where the name keeps a hierarchy.
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "route eco: net $name of the route's report is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr ripped
  puts "route eco: net $name ripped up"
}

# The router can stop on a pin of an untouched net that lost its access point
# (DRT-1231). That net loses its wires too and the route runs again.
proc access_pin_net {message} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $message -> pin]} {
    return ""
  }
  set split [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "route eco: no instance for pin $pin"
  }
  return [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
}

if {$ripped} {
  set_thread_count $eco_threads
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build_dir/reports/route_eco.drc.rpt \
      -droute_end_iter $eco_iterations -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set net [access_pin_net "$log\n$message"]
    if {$net eq "" || $net eq "NULL" || $attempt >= 5} {
      error "route eco: $message"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr ripped
    puts "route eco: net [$net getName] ripped up for a pin without access point"
  }
  check_antennas
  lassign [marker_nets $build_dir/reports/route_eco.drc.rpt] left
  puts "route eco: $ripped nets routed again, $markers markers before and $left after"
} else {
  file copy -force $build_dir/reports/$eco_input.drc.rpt $build_dir/reports/route_eco.drc.rpt
  puts "route eco: no signal net to mend"
}

save_stage route_drc

# PARASITICS FOR THE TIMING ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/route_eco.spef
