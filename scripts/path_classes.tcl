# Every setup endpoint (or hold endpoint, with PATH_DELAY=min) at one corner and mode with its
# worst slack, startpoint and endpoint, for scripts/path_classes.py to sort by unit and path class
# Environment: CORNER_LIBS, LEFS, DEF, SPEF (or empty for a placed layout), SDC, KIT,
# SIGNOFF_MODE, CORE_PERIOD, SLACK_MAX (the largest slack listed, ns) and REPORT
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)

# Clocks are ideal before the tree is built, as the flow times a placed layout
if { $::env(SPEF) != "" } {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  read_sdc $::env(SDC)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

# One line per endpoint: slack, startpoint, endpoint and the endpoint's clock
set report [open $::env(REPORT) w]
puts $report "slack,startpoint,endpoint,clock"
set count 0
set path_delay [expr { [info exists ::env(PATH_DELAY)] ? $::env(PATH_DELAY) : "max" }]
foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $::env(SLACK_MAX)] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set clock_object [get_property $path_end endpoint_clock]
  set clock [expr { $clock_object == "NULL" || $clock_object == "" ? "none" : [get_name $clock_object] }]
  set slack [get_property $path_end slack]
  puts $report [format "%.4f,%s,%s,%s" $slack $start $end $clock]
  incr count
}
close $report
puts "path_classes: $count endpoints at or under $::env(SLACK_MAX) ns written to $::env(REPORT)"
report_checks -path_delay $path_delay -group_path_count 5 -fields {slew cap fanout} -digits 3
