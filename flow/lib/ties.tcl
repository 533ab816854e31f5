# CONSTANT OUTPUTS
# remove_buffers joins every output that synthesis tied to one constant onto
# the tie cell's net, and the ports are then shorted in the layout. Each such
# port gets a tie cell and a net of its own, placed inside the core at its pin
# for the next legalization. Scan stitching comes first, since it moves each
# scan_out from the tie cell to its chain's last flop.
proc split_tied_ports {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set count 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set tie [tie_driver $net]
    if {$tie eq "" || [llength [$net getBTerms]] + [llength [$net getITerms]] <= 2} {
      continue
    }
    set name [string map {[ _ ] {}} [$port getName]]
    if {[$net getName] eq [$port getName]} {
      $net rename ${name}_shared_tie
    }
    set cell [odb::dbInst_create $block [[$tie getInst] getMaster] ${name}_tie]
    set own [odb::dbNet_create $block ${name}_tie_net]
    $port connect $own
    [$cell findITerm [[$tie getMTerm] getName]] connect $own
    set pin [$port getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$cell getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$cell getMaster] getHeight])}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr count
  }
  puts "ties: $count ports given a tie cell of their own"
}

# The tie cell's output on a net, or nothing.
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}

# PORT NETS
# Two ports on one signal net are one node in the layout but two in the
# netlist, and a tied port that shares its tie cell is the same fault. Either
# stops the flow.
proc check_port_nets {} {
  set block [ord::get_db_block]
  set faults {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set ports [lmap port [$net getBTerms] {$port getName}]
    if {[llength $ports] > 1} {
      lappend faults "net [$net getName] joins ports [join [lsort $ports] {, }]"
    } elseif {[llength $ports] == 1 && [tie_driver $net] ne "" && [llength [$net getITerms]] > 1} {
      lappend faults "port [lindex $ports 0] shares its tie cell with [expr {[llength [$net getITerms]] - 1}] other pins"
    }
  }
  foreach fault $faults {
    puts "port nets: $fault"
  }
  if {[llength $faults]} {
    error "port nets: [llength $faults] faults"
  }
  puts "port nets: every port has a signal net of its own"
}
