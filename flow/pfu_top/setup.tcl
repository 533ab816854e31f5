source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
source flow/pfu_top/scan.tcl

# LEVEL
# No kit macro sits at this level: the memories are inside the partitions.
set macros {}
set partitions {pfu_slice pfu_log}
set views_dir $::env(PARTITION_VIEWS)     ;# holds NAME/views/NAME.lef and NAME_CORNER.lib
set sensor droop_thermal_sensor
set sensor_views views

# OUTLINE RULES
# The outline follows from the partitions' abstracts: the row of four slices
# sets the width, the box is 2:1 and the notch takes 40% of the width and half
# the height. Distances are in um and kept on the site and row grid.
set core_margin 1.08                      ;# four rows, twenty sites
set slice_edge {5.184 5.13}               ;# die edge to the outer slices, x and y
set slice_channel 11.34                   ;# between slices
set notch_share 0.4
set strip_width 46.494                    ;# log to notch, the top strip
set partition_halo 0.54
set site_width 0.054
set row_height 0.27
# A partition whose origin is a multiple of these keeps its pins on the top's
# tracks: M5 in x, M4 and M6 in y.
set track_period {0.432 8.64}

# SENSOR
# The keep-out is the footprint and its 4 um halo. The sensor stands on the M7
# track grid and the row grid, with its keep-out just above the channel and
# just short of the notch's upright edge.
set sensor_halo 4.0
set sensor_grid 1.728                     ;# common step of the sites and M7 tracks
set sensor_clearance 0.5                  ;# keep-out to the channel and the notch

# LEVEL GEOMETRY
# Every place below is derived from the masters' sizes and the log's AXI pins,
# so the outline follows new abstracts without edits here.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc level_geometry {} {
  global slice_edge slice_channel notch_share strip_width partition_halo site_width row_height track_period
  global sensor sensor_halo sensor_grid sensor_clearance
  global die_width die_height notch_x notch_y slice_x slice_y log_x log_y sensor_x sensor_y sensor_pad_center
  global axi_shift
  lassign [master_size pfu_slice] slice_width slice_height
  lassign [master_size pfu_log] log_width log_height
  lassign [master_size $sensor] sensor_width sensor_height
  lassign $slice_edge edge_x edge_y

  # Outline
  set die_width [expr {2 * $edge_x + 4 * $slice_width + 3 * $slice_channel}]
  set die_height [snap_up [expr {$die_width / 2.0}] $row_height]
  set notch_x [snap_down [expr {(1.0 - $notch_share) * $die_width}] $site_width]
  set notch_y [snap_up [expr {$die_height / 2.0}] $row_height]

  # Slices in unit order along the bottom
  set slice_y $edge_y
  set slice_x {}
  for {set index 0} {$index < 4} {incr index} {
    lappend slice_x [expr {$edge_x + $index * ($slice_width + $slice_channel)}]
  }

  # Sensor at the notch's inner corner
  set sensor_x [snap_down [expr {$notch_x - $sensor_clearance - $sensor_halo - $sensor_width}] $sensor_grid]
  set sensor_y [snap_up [expr {$notch_y + $sensor_clearance + $sensor_halo}] $row_height]
  set keepout_top [expr {$sensor_y + $sensor_height + $sensor_halo}]
  set sensor_pad_center [list [expr {$sensor_x + $sensor_width / 2.0}] [expr {$sensor_y + $sensor_height / 2.0}]]

  # Log left of the top strip, just above the notch line. Its y only keeps its
  # M4 and M6 pins on the top's tracks (0.192 um), not the row period, so the
  # channel under it stays under 12 um. Its lowest AXI pins face the
  # keep-out, so the top's AXI pins keep their order and rise by axi_shift to
  # clear it.
  set axi_bottom $log_height
  foreach mterm [[[ord::get_db] findMaster pfu_log] getMTerms] {
    if {![string match axi_* [$mterm getName]]} continue
    set axi_bottom [expr {min($axi_bottom, [ord::dbu_to_microns [[$mterm getBBox] yMin]])}]
  }
  set log_x [snap_down [expr {$notch_x - $strip_width - $log_width}] [lindex $track_period 0]]
  set log_y [snap_up [expr {$notch_y + $partition_halo}] 0.192]
  set axi_shift [expr {max(0.0, $keepout_top + 1.0 - $log_y - $axi_bottom)}]
  puts [format "outline: %.3f x %.3f, notch from (%.3f, %.3f)" $die_width $die_height $notch_x $notch_y]
}

# SCAN
set scan_exclude {*_sync.stage* *_reset.stage*}   ;# synchronizers stay plain

# PLACEMENT
set place_density 0.55

# ROUTING
# Signals and clocks up to M7 over the partitions; M8 and M9 carry power only.
set max_routing_layer M7

# VIEWS
# Partition abstracts and the sensor's views, one corner a session or several.
proc read_level_views {corners} {
  global partitions views_dir sensor sensor_views
  foreach name $partitions {
    read_lef $views_dir/$name/views/$name.lef
  }
  read_lef $sensor_views/$sensor.lef
  foreach corner $corners {
    set files {}
    foreach name $partitions {
      lappend files $views_dir/$name/views/${name}_$corner.lib
    }
    lappend files $sensor_views/${sensor}_$corner.lib
    foreach file $files {
      if {[llength $corners] == 1} {
        read_liberty $file
      } else {
        read_liberty -corner $corner $file
      }
    }
  }
}

proc open_level {corners} {
  open_platform $corners
  read_level_views $corners
}

# The database brings its own masters, so the geometry is taken from them.
proc open_level_stage {previous {corners ss}} {
  global build_dir
  open_level $corners
  read_db $build_dir/$previous.odb
  level_geometry
  set_platform_rc
  set_platform_dont_use
}

# The partitions' stage scripts (route, fill, reports) open the top's stages
# with its views.
proc open_stage {previous {corners ss}} {
  open_level_stage $previous $corners
}

# SUPPLY GRID
# Widths and pitches in um, set by the early IR run of this grid alone.
set m5_strap {0.12 5.4}                   ;# width, pitch of each VDD and VSS pair
set m6_strap {0.288 5.4}
set m7_strap {0.544 10.8}
set m8_strap {2.0 6.0}
set m9_strap {2.0 6.0}

# BUMPS
# VDD and VSS alternate on a checkerboard whose origin is the sensor's pad.
# The site above it is the sensor's second pad, so both take VDD_SENSOR.
set bump_pitch 40.0
set bump_pad 16.0
set sensor_bar 4.0                        ;# height of the M8 bar under the second pad

# Pads of one net as {x y} centres, every pad wholly inside the outline.
proc bump_sites {net} {
  global bump_pitch bump_pad sensor_pad_center die_width die_height notch_x notch_y
  lassign $sensor_pad_center x0 y0
  set half [expr {$bump_pad / 2.0}]
  set sites {}
  for {set i -10} {$i <= 10} {incr i} {
    for {set j -5} {$j <= 5} {incr j} {
      set x [expr {$x0 + $i * $bump_pitch}]
      set y [expr {$y0 + $j * $bump_pitch}]
      if {$x - $half < 0 || $y - $half < 0 || $x + $half > $die_width || $y + $half > $die_height} continue
      if {$x + $half > $notch_x && $y + $half > $notch_y} continue
      set sensor_site [expr {$i == 0 && ($j == 0 || $j == 1)}]
      if {$sensor_site} {
        set owner VDD_SENSOR
      } elseif {($i + $j) % 2 == 0} {
        set owner VDD
      } else {
        set owner VSS
      }
      if {$owner eq $net} {
        lappend sites [list $x $y]
      }
    }
  }
  return $sites
}
