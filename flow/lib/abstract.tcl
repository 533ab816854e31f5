source flow/$::env(DESIGN)/setup.tcl

# One corner a session, so each view keeps its own clock-to-output.
set corner $::env(VIEW_CORNER)
open_stage $::env(STAGE) $corner

# The functional constraints without the port driver: write_timing_model
# would count the driver into every arc.
set source [open constraints/$design/func.sdc]
set copy $build_dir/views/func_no_driver.sdc
set handle [open $copy w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $handle $line
  }
}
close $source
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
