source flow/$::env(DESIGN)/setup.tcl

set corner $::env(CORNER)
set database $::env(ODB)
set spef $::env(SPEF)

if {![file readable $database]} {
  puts "FAIL $design $corner: $database is missing"
  exit 1
}

# The top opens with its partitions' abstracts, a partition with its memories.
if {[info procs open_level] ne ""} {
  open_level $corner
} else {
  open_platform $corner
}
read_db $database

# ROUTING
# A signal net with more than one pin and no wire has nothing to extract,
# which a database from before routing shows.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  puts "FAIL $design $corner: [llength $unrouted] nets without wires, such as [join [lrange $unrouted 0 4] {, }]"
  exit 1
}

# EXTRACTION
# The kit's rules hold one process corner, so the corner only names the file
# and the Liberty that the session loads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef.tmp
file rename -force $spef.tmp $spef
puts "PASS $design $corner: [llength [[ord::get_db_block] getNets]] nets, $spef"
