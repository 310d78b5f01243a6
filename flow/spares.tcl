# Spare groups placed near the registers after global placement
set block [ord::get_db_block]
set spare_reach 178

# Groups by index, each with its cells, the flop first
set groups {}
foreach inst [$block getInsts] {
  if { [regexp {^g_spare\\?\[(\d+)\\?\]\.u_spare\.(\w+)$} [$inst getName] -> index cell] } {
    if { $cell eq "u_flop" } {
      dict set groups $index [linsert [expr { [dict exists $groups $index] ? [dict get $groups $index] : {} }] 0 $inst]
    } else {
      dict lappend groups $index $inst
    }
  }
}
if { [dict size $groups] == 0 } {
  utl::error FLW 1062 "no spare group in the netlist"
}

# Register places for the cover, spare flops aside
set register_file [file join $::env(RESULTS_DIR) spare_registers.txt]
set handle [open $register_file w]
set count 0
foreach inst [$block getInsts] {
  if { ![regexp {__s?e?df} [[$inst getMaster] getName]] || [string match "g_spare*" [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  puts $handle [format "%s %.3f %.3f" [$inst getName] \
    [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  incr count
}
close $handle

set places_file [file join $::env(RESULTS_DIR) spare_places.txt]
exec python3 [file join [file dirname [info script]] spare_places.py] \
  --floorplan [file join [file dirname $::env(FLOORPLAN_DATA)] floorplan.json] \
  --registers $register_file --groups [dict size $groups] --reach $spare_reach --out $places_file

# Each group's cells in a row from its place, which detailed placement then legalizes
set handle [open $places_file]
set report [open [file join $::env(REPORTS_DIR) spare_groups.rpt] w]
puts $report [format "%-6s %-6s %9s %9s %-18s %s" group kind x y unit "registers within $spare_reach um"]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line index kind x y unit covered
  set left [ord::microns_to_dbu $x]
  set bottom [ord::microns_to_dbu $y]

  # A group in a capture band joins the band's region, or legalization would push it out
  set band "NULL"
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { [$box xMin] <= $left && $left <= [$box xMax] && [$box yMin] <= $bottom && $bottom <= [$box yMax] } {
        set band $region
      }
    }
  }
  if { $kind eq "band" && $band == "NULL" } {
    utl::error FLW 1066 "spare group $index at ($x, $y) is in no capture band"
  }
  # The flop on the row of the place, the gates on the row above, both centred on the place
  set cells [dict get $groups $index]
  set flop [lindex $cells 0]
  set gates [lrange $cells 1 end]
  set width 0
  foreach inst $gates {
    incr width [[$inst getMaster] getWidth]
  }
  $flop setLocation [expr { $left - [[$flop getMaster] getWidth] / 2 }] $bottom
  set left [expr { $left - $width / 2 }]
  set above [expr { $bottom + [[$flop getMaster] getHeight] }]
  foreach inst $gates {
    $inst setLocation $left $above
    incr left [[$inst getMaster] getWidth]
  }
  foreach inst $cells {
    $inst setPlacementStatus PLACED
    if { $band != "NULL" } {
      $band addInst $inst
    }
  }
  puts $report [format "%-6s %-6s %9.2f %9.2f %-18s %d" $index $kind $x $y $unit $covered]
}
close $handle
close $report
utl::info FLW 1063 "[dict size $groups] spare groups placed for $count registers"

# Each revision tie beside the read logic that takes its bit
set revisions 0
foreach inst [$block getInsts] {
  if { ![string match "u_regs.u_revision.*" [$inst getName]] } {
    continue
  }
  set load "NULL"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isOutputSignal] } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other isInputSignal] } {
        set load [$other getInst]
      }
    }
  }
  if { $load == "NULL" } {
    utl::error FLW 1064 "revision tie [$inst getName] drives no read logic"
  }
  lassign [$load getLocation] x y
  $inst setLocation [expr { $x + [[$load getMaster] getWidth] }] $y
  $inst setPlacementStatus PLACED
  incr revisions
}
if { $revisions != 8 } {
  utl::error FLW 1065 "$revisions revision ties, not 8"
}
