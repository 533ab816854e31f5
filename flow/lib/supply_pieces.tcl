# SUPPLY PINS IN PIECES
# The top's IR analysis injects a block's current at the centre of each of
# its supply pin shapes. With whole M6 straps as pins, each slice strap took
# its share at the slice's centre and carried it 4.6 um along 0.288 um of M6
# to the nearest M7 via (route-6: 2.9 mA a segment, VDD 2.83%). The abstract
# therefore writes each supply strap as abutting 1.08 um pieces, which spreads
# the load along it as the partition's own M5 vias do every 2.7 um.
set path [lindex $argv 0]
set piece 1.08

set handle [open $path]
set text [read $handle]
close $handle

set lines {}
set supply 0
set pieces 0
foreach line [split $text \n] {
  if {[regexp {^\s*PIN (VDD|VSS)$} $line]} {
    set supply 1
  }
  if {[regexp {^\s*END (VDD|VSS)$} $line]} {
    set supply 0
  }
  if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    for {set x $x0} {$x < $x1 - 1e-6} {set x [expr {$x + $piece}]} {
      lappend lines [format "%sRECT %.3f %s %.3f %s ;" $indent $x $y0 [expr {min($x + $piece, $x1)}] $y1]
      incr pieces
    }
  } else {
    lappend lines $line
  }
}
if {$pieces == 0} {
  error "$path: no VDD or VSS pin shape found"
}

set handle [open $path.tmp w]
puts -nonewline $handle [join $lines \n]
close $handle
file rename -force $path.tmp $path
puts "$path: supply pins in $pieces pieces of $piece um"
