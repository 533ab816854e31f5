set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# Runs repeat exactly only with a fixed thread count.
set_thread_count 4

# Platform views of the block, its macros and one or more corners.
proc open_platform {corners} {
  global platform_dir macros
  source $platform_dir/liberty_suppressions.tcl
  read_platform_lefs $macros
  read_platform_libs $corners $macros
}

# The database that the previous stage saved.
proc open_stage {previous {corners ss}} {
  global build_dir
  open_platform $corners
  read_db $build_dir/$previous.odb
  set_platform_rc
  set_platform_dont_use
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

# CONSTRAINTS
# A constraint that matches nothing and an endpoint without a constraint both
# stop the stage, since either hides a path from every later report.
proc read_constraints {mode {file ""}} {
  global design
  if {$file eq ""} {
    set file constraints/$design/$mode.sdc
  }
  sta::redirect_string_begin
  read_sdc $file
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no .* match)} $messages found]} {
    error "$file: $found"
  }
}

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set messages [string trim [sta::redirect_string_end]]
  if {$messages ne ""} {
    puts $messages
    error "check_setup is not clean"
  }
}

# MACRO PLACEMENT
# Instances of one macro, in name order.
proc macro_insts {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap_to_site {x} {
  return [expr {round($x / 0.054) * 0.054}]
}

# The kit memories put their M4 pin centres 0.012 um above a multiple of
# 0.048 um from their origin, where make_tracks puts the M4 tracks. A memory
# whose origin is off that 0.048 um grid has every pin half a track off, and
# the detailed router then finds no path to some of them (DRT-0255).
set m4_pitch 0.048

# The nearest M4-track origin to y that keeps a macro of this height inside
# the core.
proc snap_to_m4 {y height} {
  global m4_pitch
  set core [[ord::get_db_block] getCoreArea]
  set low [ord::dbu_to_microns [$core yMin]]
  set high [ord::dbu_to_microns [$core yMax]]
  set snapped [expr {round($y / $m4_pitch) * $m4_pitch}]
  if {$snapped < $low - 1e-6} { set snapped [expr {$snapped + $m4_pitch}] }
  if {$snapped + $height > $high + 1e-6} { set snapped [expr {$snapped - $m4_pitch}] }
  return [format %.3f $snapped]
}

# Lower left corner in um, orientation and a halo on every side. A kit
# memory's corner moves to the M4 grid.
proc place_block {inst x y orientation halo} {
  set master [$inst getMaster]
  if {[string match fake* [$master getName]]} {
    set y [snap_to_m4 $y [ord::dbu_to_microns [$master getHeight]]]
  }
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set h [ord::microns_to_dbu $halo]
  odb::dbBox_create $inst $h $h $h $h
  puts "macro: [$inst getName] at ($x, $y) $orientation"
}

# Every macro is fixed inside the core, on the manufacturing grid, and clear
# of the other macros.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db] getTech]
  set step [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
  set boxes {}
  set errors {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend errors "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name leaves the core"
    }
    if {[$box xMin] % $step || [$box yMin] % $step} { lappend errors "$name is off the manufacturing grid" }
    if {[string match fake* [[$inst getMaster] getName]] && [$box yMin] % [ord::microns_to_dbu $::m4_pitch]} {
      lappend errors "$name is off the M4 track grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $errors]} {
    error "illegal macros: [join $errors {; }]"
  }
}

# FLOORPLAN STEPS
proc make_outline {} {
  global site die_width die_height core_margin platform_dir
  global min_routing_layer min_clock_layer max_routing_layer
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  source $platform_dir/openRoad/make_tracks.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

# Each port goes to the edge and span of the first pin_sides pattern that
# names it.
proc place_pin_sides {} {
  global pin_sides
  foreach rule $pin_sides {
    lassign $rule pattern edge from to
    set names {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {![info exists placed($name)]} {
        lappend names $name
        set placed($name) 1
      }
    }
    if {[llength $names]} {
      set_io_pin_constraint -pin_names $names -region $edge:$from-$to
    }
  }
  foreach port [get_ports *] {
    if {![info exists placed([get_full_name $port])]} {
      error "port [get_full_name $port] has no side in pin_sides"
    }
  }
  place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# Rows within the halo of a macro are cut before the taps go in.
proc insert_taps {} {
  global tap_distance tap_cell macro_halo
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
}
