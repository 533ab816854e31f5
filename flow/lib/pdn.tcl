open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rails, M5 and M6 carry the straps, and the M6 straps
# are the partition's supply pins. The M5 straps stand every 2.7 um, twice
# as many rail-to-M5 via stacks (12 to 17 ohm a cut) as at 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Wide vias keep the kit deck's cut spacing only at an explicit pitch.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.08 0.08}

# MEMORY GRID
# The memories' supply pins are M4 bars along their width, so M5 straps at a
# finer pitch cross each memory and join the bars to the core M6 straps.
# Where the memory grid's halo equals the placement halo, a rail just outside
# it can get no via to M5 (the log's 0.558% drop), so a partition may stop
# the memory grid short of the placement halo (memory_grid_halo).
define_pdn_grid -name memories -macro -cells $macros -voltage_domains CORE \
  -halo [list $memory_grid_halo $memory_grid_halo $memory_grid_halo $memory_grid_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6} -cut_pitch {0.08 0.08}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage pdn
