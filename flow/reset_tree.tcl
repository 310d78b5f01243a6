# Core reset distribution: a buffer tree built after global placement
set block [ord::get_db_block]
set inverter_cell sky130_fd_sc_hd__inv_4
set root_cell sky130_fd_sc_hd__buf_16
set root_fanout 3

# Levels from the loads up: name, cell, most loads of one buffer, widest cluster (half perimeter)
set levels [list \
  [list leaf sky130_fd_sc_hd__buf_12 40 [ord::microns_to_dbu 400]] \
  [list branch sky130_fd_sc_hd__buf_16 8 [ord::microns_to_dbu 800]] \
  [list trunk sky130_fd_sc_hd__buf_16 4 [ord::microns_to_dbu 1000]]]

proc reset_tree_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc reset_tree_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc reset_tree_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Recursive bisection across the longer side of the bounding box, until a cluster holds no more
# than the limit and spans no more than the reach
proc reset_tree_split { items limit reach } {
  set count [llength $items]
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $count <= $limit && $width + $height <= $reach || $count == 1 } {
    return [list $items]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set cut [reset_tree_cut $sorted $axis $limit]
  return [concat [reset_tree_split [lrange $sorted 0 [expr { $cut - 1 }]] $limit $reach] \
    [reset_tree_split [lrange $sorted $cut end] $limit $reach]]
}

# Cut at the widest gap among the places that need no more clusters than an even cut
proc reset_tree_cut { sorted axis limit } {
  set count [llength $sorted]
  set parts [expr { max(2, ($count + $limit - 1) / $limit) }]
  set best 1
  set best_gap -1
  for { set cut 1 } { $cut < $count } { incr cut } {
    if { ($cut + $limit - 1) / $limit + ($count - $cut + $limit - 1) / $limit > $parts } {
      continue
    }
    set gap [expr { [lindex $sorted $cut $axis] - [lindex $sorted [expr { $cut - 1 }] $axis] }]
    if { $gap > $best_gap } {
      set best $cut
      set best_gap $gap
    }
  }
  return $best
}

# Place of the member nearest a point. Members stand where the placer put cells, so a buffer
# there is never far from a legal site.
proc reset_tree_nearest { items x y } {
  set best {}
  set best_distance -1
  foreach item $items {
    set distance [expr { abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $item
      set best_distance $distance
    }
  }
  return [lrange $best 0 1]
}

proc reset_tree_centroid { items } {
  set count [llength $items]
  return [list [expr { [tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / double($count) }] \
    [expr { [tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double($count) }]]
}

# Buffer for one cluster at a given place, returned with its place, input pin, cell and net
proc reset_tree_buffer { cell net cluster place name } {
  set block [ord::get_db_block]
  set pins [lmap item $cluster { lindex $item 2 }]
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
    -location [lmap value $place { ord::dbu_to_microns $value }] -buffer_name $name -net_name ${name}_net
  set first [$block findITerm [lindex $pins 0]]
  set output [$first getNet]
  set buffer [[reset_tree_driver $output] getInst]
  return [list {*}$place "[$buffer getName]/A" $buffer $output]
}

# Net behind the bypass mux. Synthesis flattens the synchronizer, so the mux is found as the
# load of the second stage, behind any buffer that global placement has put between them.
set stage2 "NULL"
foreach inst [$block getInsts] {
  if { [string match "u_core_reset.stage2*" [$inst getName]] && [[$inst getMaster] isSequential] } {
    set stage2 $inst
  }
}
if { $stage2 == "NULL" } {
  utl::error FLW 1040 "no second stage of the core reset synchronizer u_core_reset.stage2"
}
set mux "NULL"
set front [list [[$stage2 findITerm Q] getNet]]
while { $mux == "NULL" && [llength $front] > 0 } {
  set front [lassign $front net]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [regexp {__mux2i?_} $master] } {
      set mux [$iterm getInst]
    } elseif { [regexp {__(clk)?buf_\d+$} $master] } {
      lappend front [reset_tree_output [$iterm getInst]]
    }
  }
}
if { $mux == "NULL" } {
  utl::error FLW 1041 "no bypass mux behind [$stage2 getName]"
}
set mux_net [reset_tree_output $mux]

# Timing-driven global placement has already buffered the net. Its buffers and inverters are
# taken out, and each load is kept with the number of inversions on its way from the mux.
set walked {}
set sinks {}
set front [list [list $mux_net 0]]
while { [llength $front] > 0 } {
  set front [lassign $front entry]
  lassign $entry net inversions
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName] -> clock kind] } {
      lappend walked $inst
      set output [reset_tree_output $inst]
      if { $output != "NULL" } {
        lappend front [list $output [expr { ($inversions + ($kind eq "inv")) % 2 }]]
      }
    } else {
      lappend sinks [list $iterm $inversions]
    }
  }
}
if { [llength [$mux_net getBTerms]] > 0 } {
  utl::error FLW 1042 "core reset net [$mux_net getName] reaches a port"
}

# Every load must see the reset with the polarity of the register reset pins
set polarity -1
foreach entry $sinks {
  lassign $entry iterm inversions
  if { [[[$iterm getInst] getMaster] isSequential] } {
    set polarity $inversions
  }
}
set opposite {}
foreach entry $sinks {
  lassign $entry iterm inversions
  if { $inversions != $polarity } {
    if { [[[$iterm getInst] getMaster] isSequential] } {
      utl::error FLW 1045 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes the core reset inverted"
    }
    lappend opposite $iterm
  }
  $iterm disconnect
}
set removed [llength $walked]
foreach inst $walked {
  set output [reset_tree_output $inst]
  odb::dbInst_destroy $inst
  if { $output != "NULL" && [llength [$output getITerms]] == 0 } {
    odb::dbNet_destroy $output
  }
}

# The mux inverts, so one inverter beside it gives the reset its polarity again
set tree_cells {}
set tree_nets [list $mux_net]
set net $mux_net
if { $polarity } {
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_cell] reset_tree_invert]
  $inverter setLocation {*}[$mux getLocation]
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $mux_net
  set net [odb::dbNet_create $block reset_tree_source]
  [$inverter findITerm Y] connect $net
  lappend tree_cells $inverter
  lappend tree_nets $net
}
foreach entry $sinks {
  if { [lindex $entry 0] ni $opposite } {
    [lindex $entry 0] connect $net
  }
}
set source [reset_tree_driver $net]

# Logic that takes the reset the other way, which synthesis may feed from the mux directly,
# shares one inverter on the tree beside those loads
if { [llength $opposite] } {
  set xs [lmap iterm $opposite { lindex [reset_tree_center [$iterm getInst]] 0 }]
  set ys [lmap iterm $opposite { lindex [reset_tree_center [$iterm getInst]] 1 }]
  set other [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_2] reset_tree_opposite]
  $other setLocation [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  $other setPlacementStatus PLACED
  [$other findITerm A] connect $net
  set other_net [odb::dbNet_create $block reset_tree_opposite_net]
  [$other findITerm Y] connect $other_net
  foreach iterm $opposite {
    $iterm connect $other_net
  }
  utl::info FLW 1046 "[llength $opposite] logic loads take the core reset through reset_tree_opposite"
}

# Loads by kind
set loads {}
set kinds {}
foreach iterm [$net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set kind [expr { [[$inst getMaster] isSequential] ? $pin : "logic" }]
  dict incr kinds $kind
  lappend loads [list {*}[reset_tree_center $inst] "[$inst getName]/$pin"]
}
utl::info FLW 1043 "core reset net [$net getName] from [[$source getInst] getName]: [llength $loads] loads, $kinds, $removed placement buffers removed"

# Each level clusters the one below, and the root beside the driver takes the last. A buffer
# goes where a load stands nearest its cluster's centroid. The top level's buffers stand at 40%
# of the way out from the root instead, so that the root, which drives them all, has the
# shorter wires.
lassign [reset_tree_center [$source getInst]] root_x root_y
set items $loads
set stages {}
foreach level $levels {
  lassign $level name cell size reach
  set members {}
  foreach cluster [reset_tree_split $items $size $reach] {
    lassign [reset_tree_centroid $cluster] x y
    if { $level eq [lindex $levels end] } {
      set x [expr { $root_x + 0.4 * ($x - $root_x) }]
      set y [expr { $root_y + 0.4 * ($y - $root_y) }]
    }
    lappend members [reset_tree_buffer $cell $net $cluster [reset_tree_nearest $loads $x $y] \
      reset_tree_${name}_[llength $members]]
    dict set fanouts [lindex $members end 3] $cluster
  }
  set stages [linsert $stages 0 [list $name $cell $members]]
  set items $members
}
# Two roots beside the driver, each taking the trunks on one side. One root for all six
# trunks left 0.42 ns of slew at its output at ss in release 2.0, and half the load halves it.
set roots {}
foreach cluster [reset_tree_split $items $root_fanout [ord::microns_to_dbu 100000]] {
  lappend roots [reset_tree_buffer $root_cell $net $cluster [list $root_x $root_y] reset_tree_root_[llength $roots]]
  dict set fanouts [lindex $roots end 3] $cluster
}
set stages [linsert $stages 0 [list root $root_cell $roots]]

# A load more than 600 um from its buffer gets repeaters, one each 600 um. On a lone wire this
# keeps the neighbours' switching from disturbing it, and on a net of several loads it takes
# the far wire off the driver: the root that drove a trunk 880 um away had 0.43 ns of slew at
# ss, against 0.5 ns allowed.
set repeat [ord::microns_to_dbu 600]
set repeaters {}
foreach stage $stages {
  foreach member [lindex $stage 2] {
    set buffer [lindex $member 3]
    set wire [lindex $member 4]
    set loads_of {}
    foreach iterm [$wire getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads_of $iterm
      }
    }
    lassign [reset_tree_center $buffer] bx by
    foreach load $loads_of {
      lassign [reset_tree_center [$load getInst]] lx ly
      set count [expr { int(ceil(double(abs($lx - $bx) + abs($ly - $by)) / $repeat)) - 1 }]
      for { set i $count } { $i >= 1 } { incr i -1 } {
        set share [expr { double($i) / ($count + 1) }]
        set place [list [expr { int($bx + $share * ($lx - $bx)) }] [expr { int($by + $share * ($ly - $by)) }]]
        set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
        set added [reset_tree_buffer $root_cell [$load getNet] [list [list 0 0 $pin]] $place \
          reset_tree_repeater_[llength $repeaters]]
        lappend repeaters $added
        set load [[lindex $added 3] findITerm A]
      }
    }
  }
}

# Repair must leave the tree as built
foreach stage $stages {
  foreach member [lindex $stage 2] {
    lappend tree_cells [lindex $member 3]
    lappend tree_nets [lindex $member 4]
  }
}
foreach member $repeaters {
  lappend tree_cells [lindex $member 3]
  lappend tree_nets [lindex $member 4]
}
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
foreach tree_net $tree_nets {
  $tree_net setDoNotTouch 1
}
global_connect

# Shape by stage, at the places asked for before legalization
set report [open [file join $::env(REPORTS_DIR) reset_tree.rpt] w]
puts $report "core reset net [$net getName], driven by [[$source getInst] getName] ([[[$source getInst] getMaster] getName])"
puts $report "loads [llength $loads]: $kinds"
puts $report "buffers and inverters of global placement removed: $removed"
puts $report "depth [llength $stages]: [join [lmap stage $stages { lindex $stage 0 }] {, }]"
puts $report [format "%-7s %-24s %7s %7s %7s %12s" stage cell buffers min max "span um"]
foreach stage $stages {
  lassign $stage name cell members
  set counts {}
  set span 0
  foreach member $members {
    lassign $member x y pin buffer
    set cluster [dict get $fanouts $buffer]
    lappend counts [llength $cluster]
    foreach item $cluster {
      set span [expr { max($span, abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)) }]
    }
  }
  puts $report [format "%-7s %-24s %7d %7d %7d %12.0f" $name $cell [llength $members] \
    [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] [ord::dbu_to_microns $span]]
}
foreach stage $stages {
  lassign $stage name cell members
  puts $report "$name fanouts: [lmap member $members { llength [dict get $fanouts [lindex $member 3]] }]"
}
puts $report "repeaters on loads over [ord::dbu_to_microns $repeat] um from their buffer: [llength $repeaters]"

close $report
utl::info FLW 1044 "core reset tree: [join [lmap stage $stages { format {%d %s} [llength [lindex $stage 2]] [lindex $stage 0] }] {, }], [llength $repeaters] repeaters"
