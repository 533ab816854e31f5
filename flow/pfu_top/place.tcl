source flow/pfu_top/setup.tcl

open_level_stage pdn
read_constraints func
check_constraints

# GLOBAL PLACEMENT
# The top's own cells fill the channel, the top strip and the upper arm. The
# partitions, the sensor and its keep-out are fixed before this step. The
# channel under the log meets the log's 288 lower pins, slice 1's upper pins
# and the links of slices 2 and 3; placed for wire length alone, the cells
# there took the tracks that those links need and the global route kept
# overflow. Routability-driven placement spreads cells out of bins that its
# own global route finds congested.
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
# Chain 10 takes the clk flops and starts on the sensor's falling-edge launch
# flops, chain 11 takes the hclk flops. The synchronizers stay off both.
set falling [lsort [lmap inst [cells_of SDFL*] {$inst getName}]]
stitch_chain clk {scan_in[10]} {scan_out[10]} $falling
stitch_chain hclk {scan_in[11]} {scan_out[11]} {}

# PORT BUFFERS
# Each switching port gets one buffer beside its pin. The chains come first,
# since they move scan_out from its tie cell to the last flop.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
# test_mode and scan_en are constant in both modes, so buffer_ports leaves
# them alone. Each gets its buffer here, and every partition pin on them a
# buffer of its own, since those pins carry the partitions' unbuffered loads.
# Repair then builds the tree to the top's own pins.
proc buffer_loads {net iterms master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

foreach name {test_mode scan_en} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  set box [$port getBBox]
  set partition_pins {}
  set cell_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partition_pins $iterm
    } else {
      lappend cell_pins $iterm
    }
  }
  buffer_loads $net $cell_pins BUFx4_ASAP7_75t_L ${name}_cells \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]
  foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set pin [$iterm getBBox]
    set outside [expr {[$pin yMin] == [[$inst getBBox] yMin] ? -1.5 : 1.0}]
    buffer_loads $net [list $iterm] BUFx24_ASAP7_75t_L ${name}_[$inst getName] \
      [ord::dbu_to_microns [$pin xCenter]] [expr {[ord::dbu_to_microns [$pin yCenter]] + $outside}]
  }
}

# CONSTANT OUTPUTS
source flow/lib/ties.tcl
split_tied_ports
check_port_nets

# REPAIR
# Repair passes over nets held constant by case analysis, so the test inputs'
# trees are built with it lifted. The long top nets (command bus, station
# links, scan enables) came out of routing up to 36% over the slew limit
# that their placement estimate had met (route-6: 434 ps against 320 at a
# command station's key register), so repair buffers them with a margin.
set repair_margin 20                      ;# percent of the slew and capacitance limits
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -repair_tns 100
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose
check_macros

estimate_parasitics -placement
report_stage place
report_paths place
save_stage place
