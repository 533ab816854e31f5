# FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and flavour, keeping its name
# and nets. Flops whose names match an exclude pattern (the synchronizers)
# stay plain and are left off the chains. Until the chains are stitched, SI
# takes the flop's own QN, so no input is left floating.
proc scan_swap {scan_enable exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $block $scan_enable]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept kept plain"
  return $swapped
}

# CHAIN STITCHING
# Scan flops are ordered along the rows in a snake and cut into as many chains
# as there are scan_in bits. SDFH has only QN, so every chain inverts at each
# stage. The tie cell that held scan_out low is removed once no pin needs it.
proc scan_stitch {scan_in scan_out} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getOrigin] x y
    set row [expr {$y / $row_height}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]  ;# lsort is stable, so each row keeps its snake order
  set chains [llength $scan_in]
  set count [llength $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [port_net $block [lindex $scan_in $chain]]
    for {set i $first} {$i <= $last} {incr i} {
      set inst [lindex $flops $i 2]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set port [find_port $block [lindex $scan_out $chain]]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    puts "scan: chain $chain from [lindex $scan_in $chain] to [lindex $scan_out $chain], [expr {$last - $first + 1}] flops"
  }
}

# Bus bits may be stored with escaped brackets. An input that the RTL leaves
# unread has no net yet.
proc find_port {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $port
}

proc port_net {block name} {
  set port [find_port $block $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}
