# Scan chains stitched by placement after global placement
source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set band_width [ord::microns_to_dbu 60]
set return_flops 8

proc flow_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Source of a clock pin: the clock port, or the clock mux ahead of the register side. Gates,
# buffers and inverters are walked through.
proc flow_clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return "none"
    }
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [flow_driver $net]
    if { $driver == "NULL" } {
      return "none"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {__mux2} $master] } {
      return [$inst getName]
    }
    if { [regexp {__sdlclkp} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {__(clk)?(buf|inv)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return "other"
    }
  }
  return "none"
}

proc flow_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc flow_q_net { inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getName]"]
    $q connect $net
  }
  return $net
}

# A chain never ends on the first stage of a synchronizer, so such a flop at an end swaps
# places with the one ahead of it.
proc flow_clear_end { order } {
  set last [expr { [llength $order] - 1 }]
  for { set at $last } { $at > 0 } { incr at -1 } {
    if { ![regexp {\.stage1} [[lindex $order $at] getName]] } {
      break
    }
  }
  if { $at != $last } {
    set moved [lindex $order $at]
    set order [lreplace $order $at $at]
    lappend order $moved
  }
  if { [regexp {\.stage1} [[lindex $order end] getName]] } {
    utl::error FLW 973 "chain segment ends on synchronizer stage [[lindex $order end] getName]"
  }
  return $order
}

# Scan ports
set in_x 0
set in_y 0
for { set index 0 } { $index < $chain_count } { incr index } {
  foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set bterm [$block findBTerm $port]
    if { $bterm == "NULL" } {
      utl::error FLW 970 "no port $port"
    }
    set box [$bterm getBBox]
    set in_x [expr { $in_x + ([$box xMin] + [$box xMax]) / 2 }]
    set in_y [expr { $in_y + ([$box yMin] + [$box yMax]) / 2 }]
  }
}
set origin_x [expr { $in_x / (2 * $chain_count) }]
set origin_y [expr { $in_y / (2 * $chain_count) }]

# Scan flops by clock source
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if { ![regexp {__sdf} [[$inst getMaster] getName]] } {
    continue
  }

  # Spare flops take their own output as scan data and stay off the chains
  if { [string match "g_spare*" [$inst getName]] } {
    continue
  }
  set source [flow_clock_source [$inst findITerm CLK]]
  lassign [flow_center $inst] x y
  set angle [expr { atan2($y - $origin_y, $x - $origin_x) }]
  set radius [expr { hypot($x - $origin_x, $y - $origin_y) }]
  set entry [list $inst $angle $radius]
  if { $source == "clk" } {
    lappend core_flops $entry
  } elseif { [regexp {u_reg_clock_mux} $source] } {
    lappend register_flops $entry
  } else {
    utl::error FLW 971 "scan flop [$inst getName] is clocked from $source"
  }
}
set total [expr { [llength $core_flops] + [llength $register_flops] }]
utl::info FLW 972 "$total scan flops: [llength $core_flops] on clk, [llength $register_flops] behind the register clock mux"

# Angles start after the widest empty sector around the scan ports, which faces the notch
set angles [lsort -real [lmap entry $core_flops { lindex $entry 1 }]]
set widest 0
set start [lindex $angles 0]
set pi [expr { acos(-1) }]
for { set i 0 } { $i < [llength $angles] } { incr i } {
  set this [lindex $angles $i]
  if { $i + 1 < [llength $angles] } {
    set next [lindex $angles [expr { $i + 1 }]]
  } else {
    set next [expr { [lindex $angles 0] + 2 * $pi }]
  }
  if { $next - $this > $widest } {
    set widest [expr { $next - $this }]
    set start $next
  }
}
set sorted {}
foreach entry $core_flops {
  lassign $entry inst angle radius
  set turn [expr { fmod($angle - $start + 4 * $pi, 2 * $pi) }]
  lappend sorted [list $inst $turn $radius]
}
set sorted [lsort -real -index 1 $sorted]

# Chain lengths differ by one at most. The register side joins the chain whose sector holds it.
set lengths {}
for { set index 0 } { $index < $chain_count } { incr index } {
  lappend lengths [expr { $total / $chain_count + ($index < $total % $chain_count ? 1 : 0) }]
}
set register_turns [lmap entry $register_flops {
  expr { fmod([lindex $entry 1] - $start + 4 * $pi, 2 * $pi) }
}]
set register_turn [expr { [tcl::mathop::+ {*}$register_turns] / max(1, [llength $register_turns]) }]
set register_chain [expr { $chain_count - 1 }]
set first 0
for { set index 0 } { $index < $chain_count } { incr index } {
  set last [expr { min($first + [lindex $lengths $index], [llength $sorted]) - 1 }]
  if { $register_turn <= [lindex $sorted $last 1] } {
    set register_chain $index
    break
  }
  set first [expr { $last + 1 }]
}

# Each sector goes out from the ports along its first half and comes back along its second,
# in bands of radius, so that both ends of a chain lie near the ports.
set chains {}
set first 0
for { set index 0 } { $index < $chain_count } { incr index } {
  set count [lindex $lengths $index]
  if { $index == $register_chain } {
    set count [expr { $count - [llength $register_flops] }]
  }
  set sector [lrange $sorted $first [expr { $first + $count - 1 }]]
  incr first $count
  set half [expr { [llength $sector] / 2 }]
  set order {}
  foreach part [list [lrange $sector 0 [expr { $half - 1 }]] [lrange $sector $half end]] direction {1 -1} {
    set bands {}
    foreach entry $part {
      lassign $entry inst turn radius
      dict lappend bands [expr { int($radius / $band_width) }] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if { $direction < 0 } {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set band [lsort -real -index 1 [dict get $bands $key]]
      if { $flip } {
        set band [lreverse $band]
      }
      set flip [expr { !$flip }]
      foreach entry $band {
        lappend order [lindex $entry 0]
      }
    }
  }
  set order [flow_clear_end $order]

  # The register side goes in near the end of its chain, nearest first from where it leaves the
  # clk part, between two lockup latches. The chain ends on clk flops, so that scan_out never
  # leaves from the register clock in func.
  set parts [list [list clk $order]]
  if { $index == $register_chain && [llength $register_flops] > 0 } {
    set back [expr { min($return_flops, [llength $order] - 1) }]
    set ahead [flow_clear_end [lrange $order 0 end-$back]]
    set behind [lrange $order end-[expr { $back - 1 }] end]
    lassign [flow_center [lindex $ahead end]] px py
    set left [lmap entry $register_flops { lindex $entry 0 }]
    set tail {}
    while { [llength $left] > 0 } {
      set best 0
      set best_distance -1
      for { set i 0 } { $i < [llength $left] } { incr i } {
        lassign [flow_center [lindex $left $i]] x y
        set distance [expr { abs($x - $px) + abs($y - $py) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $i
          set best_distance $distance
        }
      }
      set inst [lindex $left $best]
      lappend tail $inst
      lassign [flow_center $inst] px py
      set left [lreplace $left $best $best]
    }
    set parts [list [list clk $ahead] [list register [flow_clear_end $tail]] [list clk $behind]]
  }
  lappend chains $parts
}
if { $first != [llength $sorted] } {
  utl::error FLW 974 "chains take $first of [llength $sorted] clk flops"
}

# Tie cells of the scan swap and of the scan outputs go
set ties {}
foreach inst [$block getInsts] {
  if { [string match "scan_tie_*" [$inst getName]] } {
    lappend ties $inst
  }
}
foreach inst $ties {
  set net [[$inst findITerm LO] getNet]
  odb::dbInst_destroy $inst
  if { $net != "NULL" } {
    odb::dbNet_destroy $net
  }
}
# The netlist drives each scan output from a buffer on a tie cell
for { set index 0 } { $index < $chain_count } { incr index } {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [flow_driver $net]
  if { $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { ![regexp {__(buf|conb)} [[$inst getMaster] getName]] } {
    utl::error FLW 978 "scan_out\[$index\] is driven by [$inst getName], not by a tie"
  }
  if { [regexp {__buf} [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  } else {
    $driver disconnect
  }
}

# Constant nets left with no load lose their drivers
foreach inst [$block getInsts] {
  if { ![regexp {__conb_1$} [[$inst getMaster] getName]] } {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm isOutputSignal] } {
      incr loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
    }
  }
  if { $loads == 0 } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$iterm isOutputSignal] } {
        $iterm disconnect
        if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
          odb::dbNet_destroy $net
        }
      }
    }
    utl::info FLW 975 "tie cell [$inst getName] has no load left and is removed"
    odb::dbInst_destroy $inst
  }
}

# Stitching
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set record [open $::env(SCAN_CHAINS) w]
puts $record "# Made by flow/scan_stitch.tcl: chain, position, scan cell, clock source"
for { set index 0 } { $index < $chain_count } { incr index } {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  set last "NULL"
  set latches 0
  foreach part [lindex $chains $index] {
    lassign $part source members
    if { $last != "NULL" } {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_$latches"]
      $lockup setLocation {*}[$last getLocation]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $previous
      [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_net_${index}_$latches"]
      [$lockup findITerm Q] connect $previous
      $lockup setDoNotTouch 1
      puts $record "$index - [$lockup getName] lockup"
      incr latches
    }
    foreach inst $members {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [flow_q_net $inst]
      puts $record "$index $position [$inst getName] $source"
      incr position
      set last $inst
    }
  }
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  $bterm connect $previous
  if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
    odb::dbNet_destroy $old
  }
  utl::info FLW 976 "chain $index: $position scan flops, $latches lockup latches"
}
close $record
global_connect

# Every scan data pin is now on a chain
foreach inst [$block getInsts] {
  if { [regexp {__sdf} [[$inst getMaster] getName]] } {
    set net [[$inst findITerm SCD] getNet]
    if { $net == "NULL" || [flow_driver $net] == "NULL" && [llength [$net getBTerms]] == 0 } {
      utl::error FLW 977 "scan flop [$inst getName] has no scan data source"
    }
  }
}

# The lockup latches are new to the constraints
read_sdc $::env(CONSTRAINTS_SDC)

source [file join [file dirname [info script]] reset_tree.tcl]
