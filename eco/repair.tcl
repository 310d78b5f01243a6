# Release 1.1, second round: slew and load repair of the nets that the ECO made or touched
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_repair.rpt w]

# Only the ECO's nets may be buffered, and no released cell may be resized, so everything
# else is marked dont_touch for this round and released again before the database is written
set names [open $::env(ECO_NETS)]
set eco_names [lsort -unique [split [string trim [read $names]] \n]]
close $names
foreach name $eco_names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 1110 "net $name of the first round is missing"
  }
  set open_net($net) 1
}
set held_nets {}
foreach net [$block getNets] {
  if { ![info exists open_net($net)] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  set earlier($inst) 1
  if { [string match "eco_*" [$inst getName]] || [string match {u_regs.loop_hold*} [$inst getName]] } {
    continue
  }
  if { ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
puts $report "[llength $eco_names] nets open to repair, [llength $held_nets] nets and [llength $held_cells] cells held"

# Repair on the placement estimate, with the release's margins for the router's longer wires
remove_fillers
global_route -start_incremental
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_repair_before.rpt
repair_design -slew_margin 30 -cap_margin 20
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_repair_after.rpt

# New buffers are legalized with every earlier cell locked
set added {}
set released {}
foreach inst [$block getInsts] {
  if { [info exists earlier($inst)] } {
    lappend released $inst
  } else {
    lappend added $inst
  }
}
set statuses {}
foreach inst $released {
  lappend statuses [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $released status $statuses {
  $inst setPlacementStatus $status
}
set number 0
foreach inst $added {
  $inst rename "eco_repair_$number"
  incr number
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "%-40s %-28s at %9.2f %9.2f um" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
check_placement -verbose

# The ECO's nets are routed again with the buffers' nets
set rerouted 0
foreach name $eco_names {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      incr rerouted
    }
  }
}
puts $report "[llength $added] cells added, $rerouted nets routed again"
utl::info FLW 1111 "repair added [llength $added] cells, $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_repair_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_repair_antennas.log

# Holds taken off, fill and supplies back
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
