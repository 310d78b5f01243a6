# Worst slacks of the hand-off netlist, parasitics and constraints of one mode and corner
# Environment: LIBS, NETLIST, SPEF, SDC and FIGURES, the file for the figures
if { [catch {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design swa
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)

  # Checks that the sign-off also times
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  set figures [open $::env(FIGURES) w]

  # Parasitics on every loaded net
  # Unused outputs (adder carries, tie cells, SRAM read data) and unused inputs have no net to extract.
  report_parasitic_annotation -report_unannotated > $::env(FIGURES).annotation
  set handle [open $::env(FIGURES).annotation]
  set text [read $handle]
  close $handle
  set lines [split $text \n]
  if { ![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> count] } {
    error "cannot read report_parasitic_annotation"
  }
  set unannotated 0
  foreach line [lrange $lines 1 $count] {
    set name [string trim $line]
    # A port's net carries its name in the flat netlist
    if { [get_pins -quiet $name] != "" } {
      set net [[get_pins $name] net]
    } elseif { [get_ports -quiet $name] != "" } {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name is neither pin nor port"
    }
    if { $net == "" || $net == "NULL" } {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if { [llength $loads] + [llength $outputs] > 0 } {
      incr unannotated
    }
  }
  if { ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
    error "cannot read report_parasitic_annotation"
  }
  puts $figures "unannotated\t[expr { $unannotated + $partial }]"

  # Worst slack of the design and of the worst path at each endpoint, by port group
  foreach side {max min} {
    puts $figures "worst\t$side\t[format %.6f [worst_slack -$side]]"
    set count 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set slack [format %.6f [get_property $end slack]]
      set endpoint [get_full_name [get_property $end endpoint]]
      set startpoint [get_full_name [get_property $end startpoint]]
      puts $figures "path\t$side\t$slack\t$endpoint\t$startpoint"
      incr count
    }
    puts $figures "endpoints\t$side\t$count"
  }
  puts $figures "end"
  close $figures
} message] } {
  puts "Error: $message"
  exit 1
}
