# Release 1.1: LOOP_HOLD added to the routed release-1.0 database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_release.odb 5_0_release.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/eco_loop_hold.rpt w]

proc eco_note { text } {
  puts $::report $text
  utl::info FLW 1100 $text
}

# Exactly one instance whose name matches the pattern, or the script stops
proc eco_instance { pattern } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 1101 "[llength $found] instances match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc eco_pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 1102 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Register names as synthesis gave them to the patched RTL
set netlist [open $::env(ECO_NETLIST)]
set hold_names [lsort -unique [regexp -all -inline {u_regs\.loop_hold\[[0-7]\]\$[A-Za-z0-9_]+} [read $netlist]]]
close $netlist
if { [llength $hold_names] != 8 } {
  utl::error FLW 1103 "the patched netlist has [llength $hold_names] hold registers, 8 expected"
}

# Released objects the change joins

set control [eco_instance {u_regs.loop_enable$*}]
set apply [eco_instance {u_timing_loop.stage1_apply$*}]
set write_clock [eco_pin_net $control CLK]
set register_reset [eco_pin_net $control RESET_B]
set register_scan_enable [eco_pin_net $control SCE]
set access_write [eco_pin_net [eco_instance {u_reg_cdc.access_write$*}] Q]
set core_state {}
for { set bit 0 } { $bit < 2 } { incr bit } {
  lappend core_state [eco_pin_net [eco_instance "u_reg_cdc.core_state\\\\\\\[$bit\\\\\\\]\$*"] Q]
}
set address {}
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend address [eco_pin_net [eco_instance "u_reg_cdc.access_address\\\\\\\[$bit\\\\\\\]\$*"] Q]
}
set write_data {}
set read_flops {}
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend write_data [eco_pin_net [eco_instance "u_reg_cdc.access_write_data\\\\\\\[$bit\\\\\\\]\$*"] Q]
  lappend read_flops [eco_instance "u_regs.read_data\\\\\\\[$bit\\\\\\\]\$*"]
}
set update_line {}
for { set bit 0 } { $bit < 3 } { incr bit } {
  lappend update_line [eco_pin_net [eco_instance "u_timing_loop.update_line\\\\\\\[$bit\\\\\\\]\$*"] Q]
}
eco_note "write clock [$write_clock getName], reset [$register_reset getName], scan enable [$register_scan_enable getName]"

# Fill cells out, so that the free rows show
set released {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isFiller] } {
    lappend released $inst
  }
}
remove_fillers
global_route -start_incremental

# New cells and nets
set new_cells {}
set touched_nets [list $register_reset $register_scan_enable $access_write {*}$core_state \
  {*}$address {*}$write_data {*}$update_line]

proc eco_cell { master name } {
  set cell [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__$master] $name]
  if { $cell == "NULL" } {
    utl::error FLW 1104 "cannot make $name of $master"
  }
  lappend ::new_cells $cell
  return $cell
}

proc eco_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net == "NULL" } {
    utl::error FLW 1105 "cannot make net $name"
  }
  return $net
}

proc eco_wire { cell pins output } {
  foreach { pin net } $pins {
    [$cell findITerm $pin] connect $net
  }
  set net [eco_net [$cell getName]_out]
  [$cell findITerm $output] connect $net
  return $net
}

# Address 0x0008 from the held address, and the access cycle from the crossing's core state
lassign $core_state state_low state_high
set upper [eco_wire [eco_cell nor4_1 eco_address_upper] \
  [list A [lindex $address 12] B [lindex $address 13] C [lindex $address 14] D [lindex $address 15]] Y]
set middle [eco_wire [eco_cell nor4_1 eco_address_middle] \
  [list A [lindex $address 8] B [lindex $address 9] C [lindex $address 10] D [lindex $address 11]] Y]
set lower [eco_wire [eco_cell nor4_1 eco_address_lower] \
  [list A [lindex $address 4] B [lindex $address 5] C [lindex $address 6] D [lindex $address 7]] Y]
set word [eco_wire [eco_cell nor4b_1 eco_address_word] \
  [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D_N [lindex $address 3]] Y]
set hold_address [eco_wire [eco_cell and4_1 eco_address_hold] [list A $upper B $middle C $lower D $word] X]
set hold_write [eco_wire [eco_cell and4b_1 eco_hold_write] \
  [list A_N $state_high B $state_low C $access_write D $hold_address] X]
set hold_read [eco_wire [eco_cell and4bb_1 eco_hold_read] \
  [list A_N $state_high B_N $access_write C $state_low D $hold_address] X]

# Hold register on the write clock gate, with the reset and scan enable of CTRL
set flop_master [[$control getMaster] getName]
regsub {^sky130_fd_sc_hd__} $flop_master {} flop_master
regsub {_[0-9]+$} $flop_master {_1} flop_master
set hold_flops {}
set hold_bits {}
for { set bit 0 } { $bit < 8 } { incr bit } {
  set name [lindex $hold_names $bit]
  if { ![string match "*\\\[$bit\\\]*" $name] } {
    utl::error FLW 1106 "hold register $bit is named $name"
  }
  set name [string map {[ \\[ ] \\]} $name]
  set flop [eco_cell $flop_master $name]
  set hold [eco_net "u_regs.loop_hold\\\[$bit\\\]"]
  [$flop findITerm Q] connect $hold
  [$flop findITerm RESET_B] connect $register_reset
  [$flop findITerm SCE] connect $register_scan_enable
  set next [eco_wire [eco_cell mux2_1 eco_hold_next_$bit] [list A0 $hold A1 [lindex $write_data $bit] S $hold_write] X]
  [$flop findITerm D] connect $next
  lappend hold_flops $flop
  lappend hold_bits $hold
}

# Read data bits 0 to 7: a read of 0x0008 gave 0 before, so the hold bit is ORed in
for { set bit 0 } { $bit < 8 } { incr bit } {
  set flop [lindex $read_flops $bit]
  set data [$flop findITerm D]
  set before [$data getNet]
  $data disconnect
  set after [eco_wire [eco_cell a21o_1 eco_read_hold_$bit] [list A1 [lindex $hold_bits $bit] A2 $hold_read B1 $before] X]
  $data connect $after
  lappend touched_nets $before
}

# Stage 0 of the loop: a held line counts as one without a pending error
set select_low [eco_wire [eco_cell mux4_1 eco_hold_select_low] [list A0 [lindex $hold_bits 0] A1 [lindex $hold_bits 1] \
  A2 [lindex $hold_bits 2] A3 [lindex $hold_bits 3] S0 [lindex $update_line 0] S1 [lindex $update_line 1]] X]
set select_high [eco_wire [eco_cell mux4_1 eco_hold_select_high] [list A0 [lindex $hold_bits 4] A1 [lindex $hold_bits 5] \
  A2 [lindex $hold_bits 6] A3 [lindex $hold_bits 7] S0 [lindex $update_line 0] S1 [lindex $update_line 1]] X]
set held [eco_wire [eco_cell mux2_1 eco_hold_select] [list A0 $select_low A1 $select_high S [lindex $update_line 2]] X]
set data [$apply findITerm D]
set before [$data getNet]
$data disconnect
$data connect [eco_wire [eco_cell and2b_1 eco_hold_apply] [list A_N $held B $before] X]
lappend touched_nets $before
eco_note "[llength $new_cells] cells added"

# Scan: the hold flops go into the chain that passes nearest, between two clk flops
proc eco_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

lassign [eco_center $control] anchor_x anchor_y
set chains [open $::env(SCAN_CHAINS_IN)]
set chain_lines [split [string trim [read $chains]] \n]
close $chains
set best_distance -1
set previous {}
foreach line $chain_lines {
  if { [string match "#*" $line] } {
    continue
  }
  lassign $line chain position name source
  if { $previous != {} && [lindex $previous 0] == $chain && [lindex $previous 3] == "clk" && $source == "clk" } {
    set from [$block findInst [lindex $previous 2]]
    set to [$block findInst $name]
    lassign [eco_center $from] x0 y0
    lassign [eco_center $to] x1 y1
    set distance [expr { abs(($x0 + $x1) / 2 - $anchor_x) + abs(($y0 + $y1) / 2 - $anchor_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best_distance $distance
      set link [list $chain [lindex $previous 2] $name]
    }
  }
  set previous $line
}
if { $best_distance < 0 } {
  utl::error FLW 1107 "no link between two clk flops found in $::env(SCAN_CHAINS_IN)"
}
lassign $link link_chain link_from link_to
set scan_in [[$block findInst $link_to] findITerm SCD]
set scan_net [$scan_in getNet]
$scan_in disconnect
lappend touched_nets $scan_net
foreach flop $hold_flops {
  [$flop findITerm SCD] connect $scan_net
  set scan_net [[$flop findITerm Q] getNet]
}
$scan_in connect $scan_net
eco_note "hold flops in chain $link_chain between $link_from and $link_to, [ord::dbu_to_microns $best_distance] um from CTRL"

set chains [open $::env(SCAN_CHAINS_OUT) w]
puts $chains "# Made by eco/loop_hold.tcl from the release's chains: chain, position, scan cell, clock source"
set position 0
foreach line $chain_lines {
  if { [string match "#*" $line] } {
    continue
  }
  lassign $line chain number name source
  if { $chain != $link_chain } {
    puts $chains $line
    continue
  }
  if { $number == "-" } {
    puts $chains $line
    continue
  }
  puts $chains "$chain $position $name $source"
  incr position
  if { $name == $link_from } {
    foreach flop $hold_flops {
      puts $chains "$chain $position [$flop getName] clk"
      incr position
    }
  }
}
close $chains

# Placement: each new cell at the median of the cells it joins on signal nets, in a few rounds
# from the cell it serves, then legalized with every released cell locked
set wide_nets [list $register_reset $register_scan_enable]
foreach cell $new_cells {
  if { [string match "eco_hold_select*" [$cell getName]] || [$cell getName] == "eco_hold_apply" } {
    $cell setLocation {*}[$apply getLocation]
  } else {
    $cell setLocation {*}[$control getLocation]
  }
  $cell setPlacementStatus PLACED
}

proc eco_median { values } {
  set values [lsort -integer $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

for { set round 0 } { $round < 6 } { incr round } {
  foreach cell $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [lsearch -exact $wide_nets $net] >= 0 } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] != $cell } {
          lassign [eco_center [$other getInst]] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if { [llength $xs] > 0 } {
      set master [$cell getMaster]
      $cell setLocation [expr { [eco_median $xs] - [$master getWidth] / 2 }] [expr { [eco_median $ys] - [$master getHeight] / 2 }]
    }
  }
}

set statuses {}
foreach inst $released {
  lappend statuses [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
foreach cell $new_cells {
  set target($cell) [$cell getLocation]
}
detailed_placement
foreach inst $released status $statuses {
  $inst setPlacementStatus $status
}
# Each hold flop takes the leaf of the write clock gate's tree whose driver stands nearest, at
# most two to a leaf, because eight more sinks on CTRL's own leaf took its slew over the limit
proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set gate [eco_driver $write_clock]
while { $gate != "NULL" && ![regexp {__s?dlclkp_} [[$gate getMaster] getName]] } {
  set gate [eco_driver [[$gate findITerm A] getNet]]
}
if { $gate == "NULL" } {
  utl::error FLW 1108 "no clock gate found above [$write_clock getName]"
}
set leaves {}
set branches [list [[$gate findITerm GCLK] getNet]]
while { [llength $branches] > 0 } {
  set branches [lassign $branches net]
  set flops 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend branches [$output getNet]
        }
      }
    } elseif { [[$iterm getMTerm] getName] == "CLK" } {
      incr flops
    }
  }
  if { $flops > 0 } {
    lappend leaves $net
    set taken($net) 0
  }
}
eco_note "write clock gate [$gate getName] has [llength $leaves] leaves"
foreach flop $hold_flops {
  lassign [eco_center $flop] x y
  set best "NULL"
  foreach net $leaves {
    if { $taken($net) >= 2 } {
      continue
    }
    lassign [eco_center [eco_driver $net]] lx ly
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  [$flop findITerm CLK] connect $best
  incr taken($best)
  lappend touched_nets $best
  eco_note "[$flop getName] on [$best getName], [ord::dbu_to_microns $best_distance] um from its driver"
}

foreach cell $new_cells {
  lassign $target($cell) x0 y0
  lassign [$cell getLocation] x1 y1
  eco_note [format "%-48s %-28s at %9.2f %9.2f um, %6.2f um from its target" [$cell getName] [[$cell getMaster] getName] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns [expr { abs($x1 - $x0) + abs($y1 - $y0) }]]]
}
check_placement -verbose

# The placed view for the floorplan check, with the notch's routing obstructions that the
# final view leaves out
write_def $::env(ECO_PLACED_DEF)

# Routing: wires go only on the nets whose pins changed, which are routed again with the new ones
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
eco_note "[llength $touched_nets] released nets rerouted: [lmap net $touched_nets { $net getName }]"

# The nets that the change made or touched, for the repair round
set names [open $::env(ECO_NETS) w]
foreach net $touched_nets {
  puts $names [$net getName]
}
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      puts $names [[$iterm getNet] getName]
    }
  }
}
close $names
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill and supplies back, and the database for the finishing stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
