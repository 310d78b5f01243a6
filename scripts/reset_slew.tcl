# Worst slew on every net of the core reset tree at one corner, from the extracted layout
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::env(KIT) sky130
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set limit $::env(ROOT_LIMIT)
set report [open $::env(REPORT) w]
set misses 0
set nets [get_nets -quiet {reset_tree_*}]
if { [llength $nets] == 0 } {
  error "no reset tree net in $::env(DEF)"
}
puts $report [format "%-40s %5s %9s" net pins "slew ns"]
foreach net $nets {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  set name [get_full_name $net]
  set root [string match "reset_tree_root*" $name]
  puts $report [format "%-40s %5d %9.3f%s" $name [llength [get_pins -of_objects $net]] $worst \
    [expr { $root ? " root" : "" }]]
  if { $root && $worst >= $limit } {
    puts $report "FAIL root net $name at $worst ns, at or above $limit ns"
    incr misses
  }
}
close $report
if { $misses } {
  error "$misses root nets at or above $limit ns"
}
