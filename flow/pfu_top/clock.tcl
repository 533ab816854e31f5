source flow/pfu_top/setup.tcl
source flow/lib/tree.tcl

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_gate_min_sinks 16               ;# smaller gated nets get no tree
# The functional endpoints took 15 ps here until route-11. On route-11's
# slice views the top put in 803 hold buffers at this stage and 602 at the
# route stage, and the routed and extracted top then had 3 endpoints under
# the route fix's 5 ps (runs/top_clock_attempt.rst, route-11 trial). The
# route fix repairs on extracted wires, so the margins here only keep hold
# above zero across the estimate's change (7.4 ps at worst on route-10).
set clock_hold_margin 12                  ;# ps, at both corners
set scan_hold_margin 12                   ;# ps, scan inputs only

open_level_stage place {ss ff}
read_constraints func

# PARTITION BRANCH
# The partitions' clock pins leave the register tree for a branch of their
# own, three buffers deep: one at the clk port, one at the middle of the
# strip above the slices, and one for each group of pins (the slices left of
# the port, those right of it, the log), standing at the group's mean x. Near
# pins then get small delay buffers until all arrive together. Given to the
# tree builder as a net under the register tree, the branch sent its latency
# balancing into a loop that ended only when memory did; buffered lines every
# 50 um left the pins 330 ps after the port. The register tree is then delayed
# until the top's registers arrive one partition tree after the pins.
set branch_buffer BUFx24_ASAP7_75t_SL
set branch_delay BUFx2_ASAP7_75t_L
set branch_tolerance 10.0                 ;# ps between partition pins

proc partition_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::partitions} continue
    lappend found [$inst findITerm clk]
  }
  return $found
}

proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $cell setPlacementStatus PLACED
  return $output
}

set block [ord::get_db_block]
set clk_net [port_net $block clk]
set partition_pins [partition_clock_pins]
foreach iterm $partition_pins {
  $iterm disconnect
}

# PORT REGISTERS
# The registers that take the compute-unit links' inputs, the link counters of
# u_registers, stand along the die's lower edge under the slices, far from the
# register tree, which reached them through two long-wire buffers: 387 to 420
# ps at SS against a mean of 351 ps, 9 of 14 port registers over the 50 ps
# port-skew limit (route-5). The ungated registers on paths from or to the
# clk domain's data ports leave the tree here for a branch of their own from
# the clk port, which stands on that same edge (below).
set port_branch_root BUFx24_ASAP7_75t_SL
set port_branch_buffer BUFx12_ASAP7_75t_SL
set port_group_span 60.0                  ;# um along x within one group

proc port_registers {clk_net} {
  set inputs [get_ports {fault*_valid fault*_record* replay*_ready axi_awready axi_wready axi_bvalid axi_bresp*}]
  set outputs [get_ports {fault*_ready replay*_valid replay*_record* axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_bready}]
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path startpoint]
  }
  set found [dict create]
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] ne $clk_net} continue
    dict set found [$inst getName] $clock
  }
  return [dict values $found]
}

set port_pins [port_registers $clk_net]
foreach iterm $port_pins {
  $iterm disconnect
}
puts "clock: [llength $port_pins] port registers off the register tree"

# LONE UNGATED REGISTERS
# One ungated register far from the others stretched the ungated tree over
# the log: u_command_station0.done_q_reg at x = 62 um, the other 311 from
# x = 186 to 263 um. The tree's root stood at the log's left edge, two of
# its level-2 nets crossed the log in 50 to 62 ps, and done_q came 67.6 ps
# at FF before the skid register that it feeds in the chain (route-8).
# Ungated registers outside the largest group along x leave the tree for the
# port branch, in groups of their own.
set lone_gap 40.0                         ;# um along x that starts a new group

proc lone_registers {clk_net gap} {
  set entries {}
  foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend entries [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set groups {}
  set members {}
  foreach entry [lsort -real -index 1 $entries] {
    if {[llength $members] && [lindex $entry 1] - [lindex $members end 1] > $gap} {
      lappend groups $members
      set members {}
    }
    lappend members $entry
  }
  if {[llength $members]} {
    lappend groups $members
  }
  set largest [lindex [lsort -integer -decreasing -index 1 [lmap group $groups {list $group [llength $group]}]] 0 0]
  set lone {}
  foreach group $groups {
    if {$group ne $largest} {
      lappend lone {*}$group
    }
  }
  return $lone
}

set lone_entries [lone_registers $clk_net $lone_gap]
foreach entry $lone_entries {
  [lindex $entry 0] disconnect
  puts [format "clock: %s at x = %.1f um off the ungated tree" [[[lindex $entry 0] getInst] getName] [lindex $entry 1]]
}

# SENSOR CLOCK
# The sample gate drives the sensor's clock pin alone, a pin the tree
# builder can't time (CTS-0179), so it is off the net while the trees are
# built and back on it after.
set sensor_clock [[$block findInst u_sensor] findITerm clk_sample]
set sensor_clock_net [$sensor_clock getNet]
$sensor_clock disconnect

# TREES
lassign [gated_nets $clock_gate_min_sinks] large small
size_gates $small ICGx2
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -clk_nets [join [concat clk hclk $large] " "]
$sensor_clock connect $sensor_clock_net

# Entries {iterm x y} sorted by x, in groups of at most span um along x.
proc groups_by_span {entries span} {
  set groups {}
  set members {}
  foreach entry [lsort -real -index 1 $entries] {
    if {[llength $members] && [lindex $entry 1] - [lindex $members 0 1] > $span} {
      lappend groups $members
      set members {}
    }
    lappend members $entry
  }
  if {[llength $members]} {
    lappend groups $members
  }
  return $groups
}

proc group_centre {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $members {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set count [llength $members]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# FAR LEAF SINKS
# A leaf cluster can still reach a far sink: the skid gate of station 0 had
# a register 142 um from its BUFx12f leaf buffer, whose clock pin read
# 102.3 ps at TT against the 60 ps limit (route-6). Each such group of sinks
# gets a repeater half-way from the leaf buffer. Trunk nets are left alone,
# since the tree builder balanced them: repeaters on the register tree's root
# made one branch 287 ps late on global-route parasitics (route-7's first
# run, stopped there).
set leaf_reach 60.0                       ;# um from the leaf buffer
set leaf_repeater BUFx12f_ASAP7_75t_SL
# The tree builder's dummy loads (clkload*) stay on the leaf net. Taken for
# tree buffers, they hid station 0's skid leaf, whose register at 140 um
# from its leaf buffer read 430 ps on global-route parasitics against 45 ps
# at placement (route-7's fifth run).
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match clkload* [[$iterm getInst] getName]]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [leaf_sinks $net] {
    lassign [$iterm getAvgXY] found x y
    if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $leaf_reach} {
      lappend far [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  foreach members [groups_by_span $far $leaf_reach] {
    lassign [group_centre $members] centre_x centre_y
    set x [expr {([ord::dbu_to_microns $driver_x] + $centre_x) / 2.0}]
    set y [expr {([ord::dbu_to_microns $driver_y] + $centre_y) / 2.0}]
    set output [clock_buffer $leaf_repeater clock_leaf_repeater_$repeaters $net $x $y]
    foreach entry $members {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
    incr repeaters
  }
}
puts "clock: $repeaters leaf repeaters for sinks over $leaf_reach um from their leaf buffer"

# Port, strip middle and group buffers; each pin hangs on its group's net.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMin]]
set strip_y [expr {$slice_y + [lindex [master_size pfu_slice] 1] + $partition_halo + 2.0}]
set root [clock_buffer $branch_buffer clock_partition_root $clk_net $port_x 1.0]
set middle [clock_buffer $branch_buffer clock_partition_middle $root $port_x $strip_y]
set groups [dict create]
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {[[$inst getMaster] getName] ne "pfu_slice"} {
    set group [$inst getName]
  } elseif {[ord::dbu_to_microns $x] < $port_x} {
    set group left
  } else {
    set group right
  }
  dict lappend groups $group $iterm
}
dict for {group iterms} $groups {
  set sum 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum [expr {$sum + [ord::dbu_to_microns $x]}]
  }
  set net [clock_buffer $branch_buffer clock_partition_$group $middle [expr {$sum / [llength $iterms]}] $strip_y]
  foreach iterm $iterms {
    $iterm connect $net
  }
}
# Each partition pin then gets a buffer of its own beside it, so that no pin
# hangs on the far end of a group's branch wire. The routed repair put that
# buffer in until route-12, after the tree was balanced: with the branch's
# slew and its net routed again it added 42 to 49 ps where 21 were counted,
# the balance there only adds delay, and the slices' registers stayed 25 to
# 43 ps after the top's, which cost flat setup and hold and 451 hold buffers
# (runs/route_12.rst). Put in here, it is in every estimate that the balance
# below reads, and in the route. The pin buffer and the early pins' delay
# buffers are SLVT, as the register tree's delay buffers are, so that the
# balance made at SS holds at FF: an LVT BUFx2 beside each pin took 33 ps at
# SS and 11 at FF, the top's registers then came 15 ps later at FF against
# the partitions' ones than at SS, and 199 hold endpoints fell below zero
# at this stage where route-12's had 57.
set pin_buffer BUFx12_ASAP7_75t_SL
set pin_delay BUFx2_ASAP7_75t_SL
proc pin_delay_point {iterm} {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] \
    [expr {[ord::dbu_to_microns $y] + ($y > [[$inst getBBox] yMax] - 2000 ? 1.5 : -3.0)}]]
}
foreach iterm $partition_pins {
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect [clock_buffer $pin_buffer clock_partition_[[$iterm getInst] getName]_delay_pin $net {*}[pin_delay_point $iterm]]
}
# Port register branch: a root buffer at the clk port, then one buffer for
# each group of registers within port_group_span, at the group's centre.
set port_root [clock_buffer $port_branch_root clock_port_root $clk_net $port_x 2.0]
set entries [lmap iterm $port_pins {
  lassign [$iterm getAvgXY] found x y
  list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}]
set port_groups [groups_by_span $entries $port_group_span]
lappend port_groups {*}[groups_by_span $lone_entries $port_group_span]
set port_group_buffers {}
foreach members $port_groups {
  set index [llength $port_group_buffers]
  set net [clock_buffer $port_branch_buffer clock_port_group_$index $port_root {*}[group_centre $members]]
  foreach entry $members {
    [lindex $entry 0] connect $net
  }
  lappend port_group_buffers [list [$block findInst clock_port_group_$index] [lmap entry $members {lindex $entry 0}]]
}
puts "clock: [llength $port_pins] port registers and [llength $lone_entries] lone ones in [llength $port_group_buffers] groups on their own branch"

# Long clock nets get their repeaters before any balance. Put in after it,
# the five repeaters on four nets took 17.5 ps off the registers' mean
# (route-8).
repair_clock_nets

set_propagated_clock [all_clocks]

estimate_parasitics -placement

# Arrival in ps at each partition's clock pin at one corner.
proc partition_pin_arrivals {corner} {
  sta::worst_slack_cmd max
  set found {}
  foreach iterm [partition_clock_pins] {
    set name [[$iterm getInst] getName]
    set vertex [lindex [[get_pins $name/clk] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      dict set found $iterm [expr {1e12 * [dict get $corners $corner]}]
    }
  }
  if {[dict size $found] != [llength [partition_clock_pins]]} {
    error "clock: no clock arrival at some partition pins"
  }
  return $found
}

# Delay buffers at the early pins until every pin is within the tolerance of
# the latest.
set padded 0
for {set round 0} {$round < 8} {incr round} {
  set arrivals [partition_pin_arrivals ss]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set early [dict filter $arrivals script {iterm arrival} {expr {$latest - $arrival > $branch_tolerance}}]
  if {[dict size $early] == 0} break
  dict for {iterm arrival} $early {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect [clock_buffer $pin_delay clock_partition_[[$iterm getInst] getName]_delay_$round $net {*}[pin_delay_point $iterm]]
    incr padded
  }
  estimate_parasitics -placement
}
set arrivals [partition_pin_arrivals ss]
puts [format "clock: partition branch with %d delay buffers, pins from %.1f to %.1f ps at ss" $padded \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]

# BALANCE THROUGH THE GATES
# The top's registers spread from 344 to 476 ps at ss before the repair of
# route-10's clock stage. The skid gates of stations 0 and 3 and the bus
# gate of command station 3 stood behind leaf repeaters, and their 257
# registers came at 422 to 476 ps against 379 ps on average for the other
# two-level gated ones. Each leaf repeater first moves up the tree a level
# at a time while its registers arrive a step after the median, so that it
# stands beside the leaf buffer that fed it, not behind it. As in the
# partitions, the early drivers are then delayed to the median and late
# gates move up.
proc repeater_arrival_ps {repeater corner} {
  lassign [::clock_arrival::measure clk] clock pins means
  set values {}
  dict for {pin corners} $pins {
    if {$repeater in [clock_chain [sta::sta_to_db_pin $pin]]} {
      lappend values [expr {1e12 * [dict get $corners $corner]}]
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc raise_leaf_repeaters {corner step_ps levels} {
  foreach repeater [[ord::get_db_block] getInsts] {
    if {![string match clock_leaf_repeater_* [$repeater getName]]} continue
    set target [median_arrival_ps $corner]
    set moves 0
    while {$moves < $levels} {
      set arrival [repeater_arrival_ps $repeater $corner]
      if {$arrival eq "" || $arrival - $target < 0.6 * $step_ps} break
      set input [$repeater findITerm A]
      set driver [net_driver [$input getNet]]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      $input disconnect
      $input connect [[[$driver getInst] findITerm A] getNet]
      estimate_parasitics -placement
      incr moves
    }
    set arrival [repeater_arrival_ps $repeater $corner]
    if {$arrival ne ""} {
      puts [format "clock: %s up %d levels, its registers %.1f ps against the median %.1f ps at %s" \
        [$repeater getName] $moves $arrival [median_arrival_ps $corner] $corner]
    }
  }
}

raise_leaf_repeaters ss $clock_balance_step 2
balance_through_gates ss [median_arrival_ps ss] $clock_balance_step $clock_balance_buffer 8
report_register_spread balance

# BALANCE TO THE PARTITIONS
# Each partition's latency behind its clock pin, as its slow view was written
# from the routed and extracted block, averaged over the five instances. The
# final report's mean latency, read here until route-12, also counts the port
# driver (about 19 ps at SS in the slice), where the routed repair and flat
# timing start at the pin, so the slices' registers came 7 to 17 ps before
# the top's once routed (runs/route_12.rst).
proc partition_latency_ps {} {
  global views_dir
  set values {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $::partitions} continue
    set file $views_dir/$name/views/${name}_ss.latency.txt
    if {![file readable $file]} {
      error "clock: $file is missing, so the latency behind the partition's clock pin is unknown"
    }
    set handle [open $file]
    set found [regexp {clock pin latency ([0-9.]+) ps} [read $handle] -> latency]
    close $handle
    if {!$found} {
      error "clock: no clock pin latency in $file"
    }
    lappend values $latency
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set partition_latency [partition_latency_ps]

# Mean arrival in ps at the partitions' clock pins and at the top's clk
# registers, at the slow corner.
proc partition_pin_mean {corner} {
  set values [dict values [partition_pin_arrivals $corner]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A delay buffer between the clk port and every load but the partition
# trunk, so only the register tree moves.
proc delay_register_tree {buffer name} {
  set block [ord::get_db_block]
  set net [port_net $block clk]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_partition_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $cell setLocation [$port_box xMin] [expr {[$port_box yMin] - 4000}]
  $cell setPlacementStatus PLACED
  estimate_parasitics -placement
}

# Routing brought the top's registers 12.5 ps earlier than this stage's
# placement estimate on the mean and the partition pins 3.7 ps later
# (route-8), so the registers are set that much after the partitions' ones.
set clock_route_allowance 16.0            ;# ps at ss

set pins_mean [partition_pin_mean ss]
set registers_mean [clock_mean_ps ss]
set registers_target [expr {$pins_mean + $partition_latency + $clock_route_allowance}]
set added 0
puts [format "clock: partition pins %.1f ps, top registers %.1f ps at ss after the tree" $pins_mean $registers_mean]
while {$registers_target - $registers_mean > $clock_latency_tolerance} {
  if {$added >= 12} {
    error [format "clock: registers still at %.1f ps against partition pins at %.1f ps after %d buffers" $registers_mean $pins_mean $added]
  }
  delay_register_tree $clock_root_buffer clock_register_delay_$added
  incr added
  set pins_mean [partition_pin_mean ss]
  set registers_mean [clock_mean_ps ss]
  set registers_target [expr {$pins_mean + $partition_latency + $clock_route_allowance}]
  puts [format "clock: %d register delay buffers, partition pins %.1f ps, top registers %.1f ps" $added $pins_mean $registers_mean]
}
if {$registers_mean - $registers_target > $clock_latency_tolerance} {
  puts [format "clock: registers at %.1f ps arrive late against a target of %.1f ps" $registers_mean $registers_target]
}
set balance [format "clock: %d register delay buffers; partition pins %.1f ps, top registers %.1f ps at ss (target pins + %.1f ps + %.1f ps)" \
  $added $pins_mean $registers_mean $partition_latency $clock_route_allowance]
puts $balance

# PORT REGISTER BALANCE
# Delay buffers ahead of each group's buffer until its registers' mean
# arrival meets the mean of all registers.
proc iterm_arrival_ps {iterm corner} {
  sta::worst_slack_cmd max
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set vertex [lindex [[get_pins $name] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    return [expr {1e12 * [dict get $corners $corner]}]
  }
  error "clock: no clock arrival at $name"
}

proc group_arrival_ps {iterms corner} {
  set values [lmap iterm $iterms {iterm_arrival_ps $iterm $corner}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set port_balance {}
set registers_mean [clock_mean_ps ss]
foreach group $port_group_buffers {
  lassign $group buffer iterms
  set padded 0
  set arrival [group_arrival_ps $iterms ss]
  while {$registers_mean - $arrival > $clock_latency_tolerance} {
    if {$padded >= 16} {
      error [format "clock: port group %s still at %.1f ps against registers at %.1f ps" [$buffer getName] $arrival $registers_mean]
    }
    set input [$buffer findITerm A]
    insert_delay_buffer [$input getNet] $branch_delay [$buffer getName]_delay_$padded \
      {*}[$buffer getLocation] [list $input]
    incr padded
    set arrival [group_arrival_ps $iterms ss]
    set registers_mean [clock_mean_ps ss]
  }
  lappend port_balance [format "clock: port group %s, %d registers, %d delay buffers, %.1f ps against registers %.1f ps at ss" \
    [$buffer getName] [llength $iterms] $padded $arrival $registers_mean]
  puts [lindex $port_balance end]
}

# SENSOR SAMPLE CLOCK
# The sample gate hangs at the top of the gated tree and drives the sensor's
# pin alone, so the sample edge reached the sensor 206 ps after the port
# against 367 ps at the registers (ss, clock stage before this step). The
# control launch on the falling edge then lost that difference from its half
# cycle, and the sensor's 200 ps setup left nothing: -6.9 ps at the clock
# stage, -22.9 ps on global-route parasitics. Delay buffers between the gate
# and the pin bring the sample edge to the later of the registers' mean
# arrival and that of the falling-edge flops that launch the controls. In
# route-7 those flops sat on a leaf 65 ps after the mean, and the sensor's
# setup read -16.4 ps at this stage with the sample edge at the mean
# (its second run).
set sensor_delay BUFx2_ASAP7_75t_L
proc sensor_clock_arrival {corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins u_sensor/clk_sample] vertices] 0]
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    set found [expr {1e12 * [dict get $corners $corner]}]
  }
  if {$found eq ""} {
    error "clock: no clock arrival at u_sensor/clk_sample"
  }
  return $found
}
set sample_gate [$block findInst u_sensor_interface.u_sample_gate.u_icg]
if {$sample_gate eq "NULL"} {
  error "clock: no sample gate u_sensor_interface.u_sample_gate.u_icg"
}
lassign [$sample_gate getLocation] gate_x gate_y

# The sample gate takes its clock from the leaf of the control launch flops,
# so that launch and sample share the tree down to that leaf. On the gated
# tree's own branch the sample edge missed the register tree's delay on
# global-route parasitics, where that tree's root wire came out 77 ps slower
# than its placement estimate, and the sensor's setup read -159 ps (route-7's
# third run, stopped there).
set launch_leaves [dict create]
foreach inst [cells_of SDFL*] {
  dict incr launch_leaves [[$inst findITerm CLK] getNet]
}
set launch_leaf [lindex [lsort -integer -stride 2 -index 1 -decreasing $launch_leaves] 0]
set gate_clock [$sample_gate findITerm CLK]
$gate_clock disconnect
$gate_clock connect $launch_leaf
estimate_parasitics -placement
puts "clock: sample gate on [$launch_leaf getName], the leaf of [dict get $launch_leaves $launch_leaf] launch flops ([dict size $launch_leaves] leaves in all)"
set launch_mean [group_arrival_ps [lmap inst [cells_of SDFL*] {$inst findITerm CLK}] ss]
set sample_target [expr {max($registers_mean, $launch_mean)}]
set sensor_arrival [sensor_clock_arrival ss]
set sensor_added 0
while {$sample_target - $sensor_arrival > $clock_latency_tolerance} {
  if {$sensor_added >= 16} {
    error [format "clock: sample clock still at %.1f ps against %.1f ps" $sensor_arrival $sample_target]
  }
  insert_delay_buffer [$sensor_clock getNet] $sensor_delay clock_sample_delay_$sensor_added $gate_x $gate_y
  incr sensor_added
  set sensor_arrival [sensor_clock_arrival ss]
}
set sample_balance [format "clock: %d sample clock delay buffers, sensor clock pin %.1f ps against registers %.1f ps and control launch %.1f ps at ss" \
  $sensor_added $sensor_arrival [clock_mean_ps ss] $launch_mean]
puts $sample_balance
detailed_placement

# SCAN CHAINS BY LEAF
# The chains were stitched by location at placement, so hops crossed from
# one leaf of the tree to another. The clock stage of this build then found
# 1,192 endpoints under its hold margin and put in 2,239 hold buffers, and
# 1,029 of them drove a scan input directly. Each chain is stitched again
# leaf by leaf, with chain 10's falling-edge flops inside it. The leaves go
# in clock tree order: those of one driver stay together and siblings come
# latest first at ff, so that a hop between leaves shares most of its clock
# path and runs from a later arrival to an earlier one. In the partitions'
# snake over leaf centres, 94 of the 444 scan hops under the hold margin
# crossed between leaves (route-10's clock stage).
set scan_order_step 2.0                   ;# ps at ff
proc tree_order {insts corner} {
  set chains [dict create]
  set own [dict create]
  set sums [dict create]
  set counts [dict create]
  set first [dict create]
  set index 0
  foreach inst $insts {
    set iterm [$inst findITerm CLK]
    set arrival [pin_arrival_ps $iterm $corner]
    set prefix ""
    set keys {}
    foreach cell [lreverse [clock_chain $iterm]] {
      append prefix /[$cell getName]
      lappend keys $prefix
      if {![dict exists $sums $prefix]} {
        dict set sums $prefix 0.0
        dict set first $prefix $index
      }
      dict set sums $prefix [expr {[dict get $sums $prefix] + $arrival}]
      dict incr counts $prefix
    }
    dict set chains $inst $keys
    dict set own $inst [list $arrival $index]
    incr index
  }
  # Siblings within one step of arrival keep their snake order.
  set ::tree_order_means [dict map {key sum} $sums {
    expr {int(floor($sum / [dict get $counts $key] / $::scan_order_step))}
  }]
  set ::tree_order_first $first
  set ::tree_order_chains $chains
  set ::tree_order_own $own
  return [lsort -command compare_tree_order $insts]
}

proc compare_tree_order {first second} {
  set a [dict get $::tree_order_chains $first]
  set b [dict get $::tree_order_chains $second]
  set depth [expr {min([llength $a], [llength $b])}]
  for {set level 0} {$level < $depth} {incr level} {
    set key_a [lindex $a $level]
    set key_b [lindex $b $level]
    if {$key_a eq $key_b} continue
    set mean_a [dict get $::tree_order_means $key_a]
    set mean_b [dict get $::tree_order_means $key_b]
    if {$mean_a != $mean_b} {
      return [expr {$mean_a > $mean_b ? -1 : 1}]
    }
    return [expr {[dict get $::tree_order_first $key_a] - [dict get $::tree_order_first $key_b]}]
  }
  lassign [dict get $::tree_order_own $first] arrival_a index_a
  lassign [dict get $::tree_order_own $second] arrival_b index_b
  set arrival_a [expr {int(floor($arrival_a / $::scan_order_step))}]
  set arrival_b [expr {int(floor($arrival_b / $::scan_order_step))}]
  if {[llength $a] > $depth} {
    set arrival_a [dict get $::tree_order_means [lindex $a $depth]]
    set index_a [dict get $::tree_order_first [lindex $a $depth]]
  } elseif {[llength $b] > $depth} {
    set arrival_b [dict get $::tree_order_means [lindex $b $depth]]
    set index_b [dict get $::tree_order_first [lindex $b $depth]]
  } else {
    return [expr {$index_a - $index_b}]
  }
  if {$arrival_a != $arrival_b} {
    return [expr {$arrival_a > $arrival_b ? -1 : 1}]
  }
  return [expr {$index_a - $index_b}]
}

# The flop whose scan input a net reaches, directly or through buffers.
proc scan_load {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_flops {head} {
  set flops {}
  set inst [scan_load $head 4]
  while {$inst ne ""} {
    lappend flops $inst
    set inst [scan_load [[$inst findITerm QN] getNet] 4]
  }
  return $flops
}

proc flop_distance {from to} {
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  return [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
}

proc feeds_synchronizer {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match *sync* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc restitch_chain {scan_in scan_out} {
  set block [ord::get_db_block]
  set head [scan_head $block $scan_in]
  set tail [scan_tail $block $scan_out]
  set members [chain_flops $head]
  set member [dict create]
  set falling {}
  foreach inst $members {
    dict set member $inst 1
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    }
  }
  set rising {}
  foreach inst [scan_chain_order] {
    if {[dict exists $member $inst] && ![string match SDFL* [[$inst getMaster] getName]]} {
      lappend rising $inst
    }
  }
  set rising [tree_order $rising ff]
  # Falling-edge flops go inside the chain, between the two neighbouring
  # rising ones where they add the least wire. At the chain's head the first
  # of them was the port register of scan_in, and its falling edge came
  # 64.8 ps after the registers' mean at SS (route-8), over the
  # specification's 50 ps port-skew limit. The first falling flop now takes
  # the bit of the rising one ahead of it in the same cycle, so the chain
  # shifts one cycle fewer than it has flops. Each hop to or from a falling
  # flop has half a cycle.
  set order [concat $falling $rising]
  set after -1
  if {[llength $falling] && [llength $rising] > 1} {
    set best ""
    for {set index 0} {$index < [llength $rising] - 1} {incr index} {
      set added [expr {[flop_distance [lindex $rising $index] [lindex $falling 0]] \
        + [flop_distance [lindex $falling end] [lindex $rising $index+1]] \
        - [flop_distance [lindex $rising $index] [lindex $rising $index+1]]}]
      if {$best eq "" || $added < $best} {
        set best $added
        set after $index
      }
    }
    set order [concat [lrange $rising 0 $after] $falling [lrange $rising $after+1 end]]
    puts [format "scan: %s takes its falling-edge flops after %s, %.1f um of added wire" \
      $scan_in [[lindex $rising $after] getName] [ord::dbu_to_microns $best]]
  }
  if {[llength $order] != [llength $members]} {
    error "scan: $scan_in has [llength $members] flops, [llength $order] in leaf order"
  }
  # No chain may end on a flop that feeds a synchronizer.
  for {set last [expr {[llength $order] - 1}]} {[feeds_synchronizer [lindex $order $last]]} {incr last -1} {
    set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
  }
  set old_drivers {}
  foreach inst $members {
    foreach other [[[$inst findITerm SI] getNet] getITerms] {
      if {[$other isOutputSignal] && [regexp {^BUF} [[[$other getInst] getMaster] getName]]} {
        lappend old_drivers [$other getInst]
      }
    }
  }
  set previous $head
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  if {[feeds_synchronizer [lindex $order end]]} {
    error "scan: $scan_in ends on [[lindex $order end] getName], which feeds a synchronizer"
  }
  remove_dead_buffers $old_drivers
  puts "scan: $scan_in stitched again by leaf, [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
restitch_chain {scan_in[10]} {scan_out[10]}
restitch_chain {scan_in[11]} {scan_out[11]}
detailed_placement

# REPAIR
# Budgets count from the registers' mean arrival once the tree exists.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_latency_summary clock
set handle [open $build_dir/reports/clock.latency.txt a]
puts $handle $balance
puts $handle $sample_balance
foreach line $port_balance {
  puts $handle $line
}
puts $handle [format "partition pins mean %.1f ps at ss, %.1f ps at ff" [partition_pin_mean ss] [partition_pin_mean ff]]
close $handle
report_register_spread clock
report_hold_causes clock
repair_timing -setup -repair_tns 100

# Scan inputs are repaired to a margin of their own, so the functional
# endpoints go first with the scan inputs' hold checks set aside. Most
# hops from QN to the next SI in one leaf keep 14 to 18 ps of hold at ff,
# and the common margin of 15 ps took many for a miss: 444 scan inputs fell
# under it against 49 under 12 ps. Routed and extracted, the route-10 hops
# that had no hold buffer and less than 30 ps came within 7.4 ps of their
# placement estimate, since hops within one leaf share their clock path.
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SI"]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $clock_hold_margin -max_buffer_percent 50
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $scan_hold_margin -max_buffer_percent 50

# RESET REMOVAL IN SHIFT
# In shift mode hresetn is a clocked input, and its removal at the hclk
# reset synchronizer missed by 3.5 ps at SS and 13.5 ps at FF (route-5). The
# repairs above read the functional constraints only, where the pin's hold
# check is off, so two delay buffers go ahead of the synchronizer's reset pin.
set removal_pins {u_reset_control.u_hclk_reset.stage1_reg/RESETN}
foreach index {0 1} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $removal_pins] \
    -buffer_name hresetn_removal_delay_$index -net_name hresetn_removal_delay_${index}_net
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage clock
report_paths clock
save_stage clock
