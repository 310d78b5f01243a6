# Hand-off views of the routed block at one corner
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)

source [file join [file dirname [info script]] via_resistance.tcl]

# Parasitics
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# Constraints
# The driving cell is left out, because the timing model would otherwise count it into every arc.
file mkdir $::env(WORK_DIR)
set constraints [file join $::env(WORK_DIR) swa_$::env(CORNER).sdc]
set source [open $::env(SDC)]
set copy [open $constraints w]
foreach line [split [read -nonewline $source] \n] {
  if { ![regexp {^\s*set_driving_cell\s} $line] } {
    puts $copy $line
  }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Timing model
write_timing_model -library_name $::env(LIBRARY) -cell_name [current_design] $::env(MODEL)

# Abstract, from one corner only
# The blockages follow the shapes, because blocking whole layers over the die would also close
# the notch, which the chip uses, and the pins on its edges.
if { [info exists ::env(ABSTRACT)] && $::env(ABSTRACT) != "" } {
  write_abstract_lef $::env(ABSTRACT)
}
