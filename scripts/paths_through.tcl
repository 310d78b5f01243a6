# Worst setup and hold path through a set of cells at one corner and mode, on the routed layout
# Environment: CORNER_LIBS, LEFS, DEF, SPEF, SDC, KIT, SIGNOFF_MODE, REPORT and CELLS, a pattern
# of instance names
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set pins {}
foreach inst [get_cells $::env(CELLS)] {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if { [get_nets -quiet -of_objects $pin] != {} } {
      lappend pins $pin
    }
  }
}
if { [llength $pins] == 0 } {
  puts "no connected output pin on cells matching $::env(CELLS)"
  exit 1
}

set report [open $::env(REPORT) w]
puts $report "[llength $pins] output pins of cells matching $::env(CELLS), mode $::env(SIGNOFF_MODE)"
close $report
report_checks -through $pins -path_delay max -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
report_checks -through $pins -path_delay min -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
