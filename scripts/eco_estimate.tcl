# Slew and slack of a metal-only change list before routing: the list applied to the routed
# release in the database, wires estimated from placement, the patched constraint source.
# Without CHANGES the release itself is estimated, as the baseline.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Change list
set block [ord::get_db_block]
set deleted {}
if { [info exists ::env(CHANGES)] && $::env(CHANGES) != "" } {
  set handle [open $::env(CHANGES)]
  foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if { [llength $words] == 0 } {
      continue
    }
    lassign $words verb target net_name
    if { $verb == "create" } {
      odb::dbNet_create $block $target
    } elseif { $verb == "delete" } {
      lappend deleted $target
    } elseif { $verb == "disconnect" || $verb == "connect" } {
      set slash [string last / $target]
      set inst [$block findInst [string range $target 0 [expr { $slash - 1 }]]]
      if { $inst == "NULL" } {
        utl::error FLW 1160 "no instance for $target"
      }
      set iterm [$inst findITerm [string range $target [expr { $slash + 1 }] end]]
      if { $verb == "disconnect" } {
        $iterm disconnect
      } else {
        $iterm connect [$block findNet $net_name]
      }
    } else {
      utl::error FLW 1161 "cannot read '$line'"
    }
  }
  close $handle
  foreach net_name $deleted {
    odb::dbNet_destroy [$block findNet $net_name]
  }
}

set ::env(SIGNOFF_MODE) func
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Slew and capacitance misses at ss, and the worst slacks
report_check_types -max_slew -max_capacitance -violators -corner slow > $::env(REPORT)
report_worst_slack -max -digits 3 >> $::env(REPORT)
report_worst_slack -min -digits 3 >> $::env(REPORT)
