# Repair on the routed block, run on every layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set report [open $reports/routed_repair.rpt w]

# Figures on wires extracted at maximum RC, with the kit's via resistance, as sign-off extracts
# for its slow corner. Slew is held to nine tenths of the constraints' limit, since the
# sign-off's own extraction differs a little from this one.
source [file join [file dirname [info script]] via_resistance.tcl]
define_process_corner -ext_model_index 0 max
set slew_limit [expr { 0.9 * 0.5 }]

proc routed_figures { label } {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  set spef [file join $::env(RESULTS_DIR) 5_4_routed_$label.spef]
  write_spef $spef
  read_spef $spef
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set ::routed_slow_pins {}
  foreach net [get_nets -hierarchical *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if { [get_property $pin slew_max] > $::slew_limit } {
        lappend ::routed_slow_pins [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        break
      }
    }
  }
  set line [format "%-7s setup %.3f ns  hold %.3f ns  nets with a slew over %.2f ns %d" $label $setup $hold \
    $::slew_limit [llength $::routed_slow_pins]]
  puts $::routed_report $line
  utl::info FLW 1120 $line
  return [list $setup $hold [llength $::routed_slow_pins]]
}
set ::routed_report $report
set_propagated_clock [all_clocks]
lassign [routed_figures before] setup_before hold_before misses_before

# Every cell and every net's pins as they stand, so that what repair changes can be found
proc routed_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set earlier {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  dict set earlier [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set earlier_nets {}
set earlier_wired {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  dict set earlier_nets [$net getName] [routed_net_pins $net]
  if { [$net getWire] != "NULL" } {
    dict set earlier_wired [$net getName] 1
  }
}

# Repair runs only for a miss on the extracted block, and each kind only for its own misses.
# The tree's nets and the cells that the flow placed by hand stay as they are (dont_touch).
set changes 0
if { $setup_before < 0 || $hold_before < 0 || $misses_before > 0 } {
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $reports/routed_repair_hold.rpt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/routed_repair_setup.rpt
  remove_fillers
  global_route -start_incremental
  # A driver that leaves its pins' slew near the limit takes the next size of its family. One
  # that has none, such as a delay cell, gets a buffer halfway to its loads.
  set inserted 0
  foreach inst [lsort -unique $::routed_slow_pins] {
    set master [[$inst getMaster] getName]
    if { [$inst isDoNotTouch] || [[$inst getMaster] isBlock] || ![regexp {^(.*_)(\d+)$} $master -> family size] } {
      puts $report "slow net of [$inst getName] left as it is ($master)"
      continue
    }
    set bigger "NULL"
    foreach larger {2 4 6 8 12 16} {
      if { $larger > $size && $bigger == "NULL" } {
        set bigger [[ord::get_db] findMaster $family$larger]
      }
    }
    if { $bigger != "NULL" } {
      $inst swapMaster $bigger
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
        lassign [$inst getLocation] dx dy
        set xs {}
        set ys {}
        foreach load [$net getITerms] {
          if { [$load isInputSignal] } {
            lappend xs [lindex [[$load getInst] getLocation] 0]
            lappend ys [lindex [[$load getInst] getLocation] 1]
          }
        }
        set x [expr { ($dx + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2 }]
        set y [expr { ($dy + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2 }]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name routed_repair_$inserted -net_name routed_repair_${inserted}_net
        incr inserted
      }
    }
  }

  if { $setup_before < 0 } {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  if { $hold_before < 0 } {
    repair_timing -hold -hold_margin 0.05
  }

  # New and resized cells are legalized with every other cell locked
  set moved {}
  set statuses {}
  foreach inst [$block getInsts] {
    if { [dict exists $earlier [$inst getName]] && [[$inst getMaster] getName] == [lindex [dict get $earlier [$inst getName]] 0] } {
      lappend moved $inst
      lappend statuses [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $moved status $statuses {
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  # Wires go only on nets whose pins were added, removed, resized or moved
  set touched {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if { [dict exists $earlier $name] && [dict get $earlier $name] == $now } {
      continue
    }
    if { [dict exists $earlier $name] } {
      puts $report [format "changed %-50s %s -> %s" $name [lindex [dict get $earlier $name] 0] [lindex $now 0]]
    } else {
      puts $report [format "added   %-50s %s" $name [lindex $now 0]]
    }
    incr changes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name [dict keys $earlier] {
    if { [$block findInst $name] == "NULL" } {
      puts $report [format "removed %-50s %s" $name [lindex [dict get $earlier $name] 0]]
      incr changes
    }
  }
  # Repair can also take back its own changes after it has cut a net's wires, so every net that
  # lost its wires is routed again too.
  set unwired 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $earlier_nets $name] || [dict get $earlier_nets $name] != [routed_net_pins $net] } {
      dict set touched $name $net
    } elseif { [dict exists $earlier_wired $name] && [$net getWire] == "NULL" } {
      dict set touched $name $net
      incr unwired
    }
  }
  set rerouted 0
  dict for {name net} $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts $report "$changes cells added, removed or changed, $rerouted nets routed again ($unwired of them unchanged but unwired)"
  if { $rerouted > 0 } {
    global_route -end_incremental -congestion_report_file $reports/routed_repair_congestion.rpt
    detailed_route -output_drc $reports/routed_repair_drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    check_antennas -report_file $reports/routed_repair_antennas.log
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  if { $rerouted > 0 } {
    routed_figures after
  }
} else {
  puts $report "nothing to repair: 0 cells added or changed, 0 nets routed again"
}
utl::info FLW 1121 "routed repair: $changes cells added or changed"
close $report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
