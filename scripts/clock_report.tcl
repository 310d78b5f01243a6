# Clock skew and insertion delay per clock at one corner, on the routed layout
# Environment: CORNER_LIBS, LEFS, DEF, SPEF (or empty for placement estimates), SDC, KIT,
# SIGNOFF_MODE, REPORT and SPREAD_LIMIT, the widest spread of register clock arrivals in ns, and
# optionally SINKS, a pattern of instance names whose clock arrivals are listed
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
if { $::env(SPEF) != "" } {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}
set spread_limit $::env(SPREAD_LIMIT)

set report [open $::env(REPORT) w]
set misses 0

# Arrival of a clock's rising edge at a pin, early and late, from the arrival report; empty
# where the clock does not reach the pin under the mode's case analysis
proc rise_arrival { pin clock } {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return {}
  }
  return [list $early $late]
}

set macro_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rise [lindex [$clock waveform] 0]
  set middles {}
  set earliest {}
  set latest {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set arrival [rise_arrival $pin $name]
    if { $arrival == {} } {
      continue
    }
    lassign $arrival early late
    lappend middles [expr { ($early + $late) / 2 - $rise }]
    lappend earliest [expr { $early - $rise }]
    lappend latest [expr { $late - $rise }]
  }
  if { [llength $middles] == 0 } {
    puts $report "$name: no register clock pin with an arrival"
    incr misses
    continue
  }
  set middles [lsort -real $middles]
  set least [lindex $middles 0]
  set most [lindex $middles end]
  set mean [expr { [tcl::mathop::+ {*}$middles] / [llength $middles] }]
  puts $report [format "%-8s sinks %5d  insertion min %.3f mean %.3f max %.3f ns  spread %.3f ns  early %.3f late %.3f ns" \
    $name [llength $middles] $least $mean $most [expr { $most - $least }] \
    [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
  if { $most - $least > $spread_limit } {
    puts $report [format "%s: register clock arrivals spread over %.3f ns, more than %.3f ns" \
      $name [expr { $most - $least }] $spread_limit]
    incr misses
  }
}
# The macros are no registers to the timer, so their clock pins are asked for by name
foreach pin [get_pins -quiet {*/clk0 */clk1}] {
  foreach clock [all_clocks] {
    set arrival [rise_arrival $pin [get_name $clock]]
    if { $arrival != {} } {
      set rise [lindex [$clock waveform] 0]
      lappend macro_pins [list [get_full_name $pin] [get_name $clock] \
        [expr { [lindex $arrival 0] - $rise }] [expr { [lindex $arrival 1] - $rise }]]
    }
  }
}
if { [llength $macro_pins] == 0 } {
  puts $report "no macro clock pin has an arrival"
  incr misses
}
foreach entry $macro_pins {
  puts $report [format "macro pin %-44s %-8s arrival early %.3f late %.3f ns" {*}$entry]
}

# Named sinks, such as the flops of an ECO: the insertion at each, where it joined the tree,
# and the spread of the gated tree that it joined
proc tree_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {__(clk)?(buf|inv)_} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } elseif { [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] == "CLK" } {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc tree_gate { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return "NULL"
    }
    if { [regexp {__s?dlclkp_} [[$driver getMaster] getName]] } {
      return $driver
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
        break
      }
    }
  }
  return "NULL"
}

set block [ord::get_db_block]
set gates {}
if { [info exists ::env(SINKS)] && $::env(SINKS) != "" } {
  set found 0
  foreach inst [$block getInsts] {
    if { ![string match $::env(SINKS) [$inst getName]] } {
      continue
    }
    incr found
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set arrival [rise_arrival [get_pins "[$inst getName]/CLK"] clk]
    if { $arrival == {} } {
      puts $report "sink [$inst getName]: no clk arrival"
      incr misses
      continue
    }
    set driver "none"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver "[[$other getInst] getName] ([[[$other getInst] getMaster] getName])"
      }
    }
    puts $report [format "sink %-44s insertion %.3f ns  leaf %s from %s" [$inst getName] \
      [expr { ([lindex $arrival 0] + [lindex $arrival 1]) / 2 }] [$net getName] $driver]
    set gate [tree_gate $net]
    if { $gate != "NULL" && [lsearch -exact $gates $gate] < 0 } {
      lappend gates $gate
    }
  }
  if { $found == 0 } {
    puts $report "no instance matches $::env(SINKS)"
    incr misses
  }
  foreach gate $gates {
    set output "NULL"
    foreach iterm [$gate getITerms] {
      if { [$iterm isOutputSignal] } {
        set output [$iterm getNet]
      }
    }
    set middles {}
    foreach pin [tree_sinks $output] {
      set arrival [rise_arrival [get_pins $pin] clk]
      if { $arrival != {} } {
        lappend middles [expr { ([lindex $arrival 0] + [lindex $arrival 1]) / 2 }]
      }
    }
    if { [llength $middles] == 0 } {
      puts $report "gated tree of [$gate getName]: no sink with an arrival"
      incr misses
      continue
    }
    set middles [lsort -real $middles]
    puts $report [format "gated tree of %s: sinks %d  insertion min %.3f mean %.3f max %.3f ns  spread %.3f ns" \
      [$gate getName] [llength $middles] [lindex $middles 0] \
      [expr { [tcl::mathop::+ {*}$middles] / [llength $middles] }] [lindex $middles end] \
      [expr { [lindex $middles end] - [lindex $middles 0] }]]
  }
}
close $report

report_clock_skew -setup -digits 3 >> $::env(REPORT)
report_clock_skew -hold -digits 3 >> $::env(REPORT)
report_clock_latency -digits 3 >> $::env(REPORT)
if { $misses > 0 } {
  puts "clock report: $misses misses, see $::env(REPORT)"
  exit 1
}
