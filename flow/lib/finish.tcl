source flow/$::env(DESIGN)/setup.tcl

open_stage route_eco

# FILL
# Plain fillers of both flavours, since a decap beside a routed wire can
# break spacing and each row holds cells of either flavour.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
# PORT NAMES
# A net that bears a port's name but is not on that port, such as the tie
# net that scan_out left when its chain was stitched, would be joined to the
# port in the Verilog netlist, so it takes a name of its own.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && $net ne [$port getNet]} {
    set name [$port getName]
    $net rename [string map {[ _ ] _} $name]tie
    puts "finish: net $name renamed [$net getName], it is not on port $name"
  }
}

source flow/lib/ties.tcl
check_port_nets

save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
