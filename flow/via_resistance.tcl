# Via resistance
# The layout's technology LEF has none, and extraction would guess it from the cut sizes, which
# gave half the net resistance at the slow corner. The kit's LEF of the same corner gives it per cut,
# in ohms, and set_layer_rc takes kilohms.
set layer ""
set cut 0
set vias 0
set handle [open $::env(VIA_LEF)]
foreach line [split [read $handle] \n] {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
    set cut 0
  } elseif { [regexp {^\s*END\s} $line] } {
    set cut 0
  } elseif { [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
    set cut 1
  } elseif { $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    set_layer_rc -via $layer -resistance [expr { $ohms / 1000.0 }]
    puts "via $layer $ohms ohm"
    incr vias
  }
}
close $handle
if { $vias == 0 } {
  error "no cut layer resistance in $::env(VIA_LEF)"
}
