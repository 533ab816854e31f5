# TIMING ECO
# The second session of the routing ECO stage. It opens the database that
# flow/lib/route_eco.tcl saved and reads the SPEF that it extracted there, and
# extracts nothing itself, since extraction drops the router's patches.

# On the wires as extracted, each setup path under the margin at SS gets the
# SLVT twin of every LVT cell on it but the hold buffers. A twin has the same
# footprint and pins, so no wire moves. A path's swaps are undone when the
# worst hold slack through any swapped cell, at either corner, falls below
# the margin and below where it stood. (A first version guarded the design's
# worst hold slack only, and on the top it swapped two hold buffers on an input
# whose hold was already short.)
proc slack_ps {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

proc slvt_share {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master] || [string match {TAP*} $master] || [string match FILL* $master]} continue
    incr all
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  }
  return [expr {$all ? 100.0 * $slvt / $all : 0.0}]
}

# Worst hold slack in ps of the paths through a cell's outputs, or a large
# figure where none passes.
proc hold_through {name} {
  set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  if {$outputs eq ""} { return 1e6 }
  set worst 1e6
  foreach end [find_timing_paths -path_delay min -through $outputs -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

proc timing_eco {} {
  global build_dir eco_setup_margin eco_hold_margin eco_slvt_share
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/reports/route_eco.spef
  }
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]

  set setup_before [slack_ps max]
  set hold_before [slack_ps min]
  set swapped {}
  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    # The paths are read into names first: a swap updates the timer, and the
    # path objects that it returned before are gone then.
    set paths {}
    foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $eco_setup_margin] {   ;# in the libraries' unit, ps
      set names {}
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} continue
        lappend names [get_full_name $pin]
      }
      lappend paths $names
    }
    foreach names $paths {
      if {[slvt_share] >= $eco_slvt_share} {
        puts "timing eco: SLVT share reached [format %.1f $eco_slvt_share]%, no more swaps"
        break
      }
      set path_swaps {}
      foreach pin_name $names {
        set cell [get_cells -quiet -of_objects [get_pins $pin_name]]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {![regexp {^(.*_ASAP7_75t_)L$} $master -> stem] || [string match hold* $name]} continue
        if {[lsearch -exact [lmap pair $path_swaps {lindex $pair 0}] $name] >= 0} continue
        set twin [get_lib_cells -quiet */${stem}SL]
        if {$twin eq ""} continue
        lappend path_swaps [list $name $master [hold_through $name] [lindex $twin 0]]
      }
      if {$path_swaps eq {}} continue
      foreach swap $path_swaps {
        replace_cell [get_cells [lindex $swap 0]] [lindex $swap 3]
      }
      set short 0
      foreach swap $path_swaps {
        lassign $swap name master before
        if {[hold_through $name] < min($before, $eco_hold_margin)} { set short 1 }
      }
      if {$short} {
        foreach swap $path_swaps {
          lassign $swap name master
          replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        }
        puts "timing eco: swaps on the path to [lindex $names 0] undone, hold"
        continue
      }
      lappend swapped {*}[lmap pair $path_swaps {lindex $pair 0}]
      incr changed [llength $path_swaps]
    }
    if {!$changed} break
  }
  set setup_after [slack_ps max]
  set hold_after [slack_ps min]
  puts [format "timing eco: %d cells made SLVT (SLVT %.1f%%), setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" \
    [llength [lsort -unique $swapped]] [slvt_share] $setup_before $setup_after $hold_before $hold_after]
  foreach name [lsort -unique $swapped] {
    puts "timing eco: $name SLVT"
  }
}

open_stage route_drc {ss ff}
timing_eco
save_stage route_eco
