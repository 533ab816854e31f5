source flow/$::env(DESIGN)/setup.tcl

# One corner a session, so each view keeps its own clock-to-output.
set corner $::env(VIEW_CORNER)
open_stage $::env(STAGE) $corner

# The functional constraints without the port driver: write_timing_model
# would count the driver into every arc.
set source [open constraints/$design/func.sdc]
set lines [split [read $source] \n]
close $source
set lines [lsearch -all -inline -not -glob $lines set_driving_cell*]

# write_timing_model writes each clock-to-output arc from the latest path to
# the output, without derates. The fast view is where the top reads hold, so a
# session of its own finds the earliest path too: it reads only the clock and
# the case analysis, as the model sees them.
set early [expr {[info exists ::env(VIEW_EARLY)] && $::env(VIEW_EARLY)}]
if {$early} {
  set lines [lsearch -all -inline -regexp $lines {^(create_clock|set_case_analysis) }]
}
set copy $build_dir/views/func_[expr {$early ? "clock_only" : "no_driver"}].sdc
set handle [open $copy w]
puts $handle [join $lines \n]
close $handle

# A routed database is extracted, and its tree's latency goes into every arc.
# Earlier stages take the placement estimate.
if {$::env(STAGE) eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  # The timer sees the extracted wires only once they are read back as SPEF.
  write_spef $build_dir/views/${design}_$corner.spef
  read_spef $build_dir/views/${design}_$corner.spef
  set ::clock_tree_built 1
  read_constraints func $copy
  set_propagated_clock [all_clocks]
} else {
  read_constraints func $copy
  estimate_parasitics -placement
}
if {$early} {
  sta::worst_slack_cmd max
  set handle [open $build_dir/views/${design}_${corner}_early.txt w]
  set ports {}
  foreach port [all_outputs] {
    lappend ports [list [get_full_name $port] $port]
  }
  foreach pair [lsort -dictionary -index 0 $ports] {
    lassign $pair name port
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      set found {}
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp { clk_src clk(\s|$)} [$path tag]]} {
            dict lappend found $side [$path arrival]
          }
        }
        $paths finish
      }
      if {[dict size $found] == 2} {
        puts $handle [format "%s %s %.5f %.5f" $name $edge \
          [expr {[tcl::mathfunc::min {*}[dict get $found min]] * 1e12}] [expr {[tcl::mathfunc::max {*}[dict get $found max]] * 1e12}]]
      }
    }
  }
  close $handle
  exit
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib

# Latency behind the clock pin of a routed block, for the top's balance. The
# final report's figure counts the port driver as well (about 19 ps at ss in
# the slice).
if {$::env(STAGE) eq "final"} {
  lassign [::clock_arrival::measure clk] clock pins means
  set handle [open $build_dir/views/${design}_$corner.latency.txt w]
  puts $handle [format "%s clock pin latency %.1f ps" $corner [expr {[dict get $means [lindex [dict keys $means] 0]] * 1e12}]]
  close $handle
}
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
