# Slew and slack at the SRAM pins at one corner and mode, on the routed layout
# Environment: CORNER_LIBS, LEFS, DEF, SPEF, SDC, KIT, SIGNOFF_MODE, REPORT and SLEW_LIMIT, the
# slew in ns that each macro input is built for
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
set slew_limit $::env(SLEW_LIMIT)

# Worst figures of each pin group, with the pin that gives them
set groups {}
set pins 0
foreach inst [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set name [get_full_name $pin]
    set group [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
    if { [get_nets -quiet -of_objects $pin] == {} } {
      continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    set figures [list slew $slew setup [get_property $pin slack_max] hold [get_property $pin slack_min]]
    dict for {figure value} $figures {
      if { $value == "INF" || $value == "" } {
        continue
      }
      set worse [expr { $figure eq "slew" ? 1 : -1 }]
      set key "$group $figure"
      if { ![dict exists $groups $key] || $worse * ($value - [lindex [dict get $groups $key] 0]) > 0 } {
        dict set groups $key [list $value $name]
      }
    }
  }
}

# The sum stage behind the read data, from stage 8 into the framer's output register
set sum_pins [get_pins -quiet {u_framer.out_data*/D}]
if { [llength $sum_pins] > 0 } {
  set worst {}
  foreach pin $sum_pins {
    set value [get_property $pin slack_max]
    if { $value != "INF" && ($worst == {} || $value < [lindex $worst 0]) } {
      set worst [list $value [get_full_name $pin]]
    }
  }
  if { $worst != {} } {
    dict set groups "sum setup" $worst
  }
}

set report [open $::env(REPORT) w]
set misses 0
if { $pins == 0 } {
  puts $report "no SRAM input pin found"
  incr misses
}
puts $report [format "%-8s %-8s %9s  %s" group figure ns pin]
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] value name
  puts $report [format "%-8s %-8s %9.3f  %s" {*}$key $value $name]
  lassign $key group figure
  if { $figure eq "slew" && $value > $slew_limit && ![string match clk* $group] } {
    puts $report [format "%s: slew %.3f ns above %.3f ns" $name $value $slew_limit]
    incr misses
  }
}
close $report
if { $misses > 0 } {
  puts "macro pin report: $misses misses, see $::env(REPORT)"
  exit 1
}
