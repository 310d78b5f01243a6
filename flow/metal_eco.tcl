# Metal-only change on the routed block
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_route.sdc

set block [ord::get_db_block]
set report_lines {}
proc eco_report { line } {
  lappend ::report_lines $line
  utl::info FLW 1130 $line
}

# Change list
# Each line is "create NET", "delete NET", "disconnect INST/PIN" or "connect INST/PIN NET", and
# # starts a comment. A deleted net must have no pin left once the list is done. Every name is
# looked up before anything changes, so a list with one bad line changes nothing.
set changes_file $::env(ECO_CHANGES)
set handle [open $changes_file]
set text [read $handle]
close $handle

proc eco_pin { text number } {
  set slash [string last / $text]
  if { $slash < 1 } {
    utl::error FLW 1131 "$::changes_file line $number: '$text' is not INST/PIN"
  }
  set inst_name [string range $text 0 [expr { $slash - 1 }]]
  set pin_name [string range $text [expr { $slash + 1 }] end]
  set inst [$::block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 1132 "$::changes_file line $number: no instance is named '$inst_name'"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    utl::error FLW 1133 "$::changes_file line $number: [[$inst getMaster] getName] '$inst_name' has no pin '$pin_name'"
  }
  if { [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
    utl::error FLW 1134 "$::changes_file line $number: '$text' is a supply pin"
  }
  return $iterm
}

set created {}
set deleted {}
set breaks {}
set makes {}
set freed {}
set number 0
foreach line [split $text \n] {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if { [llength $words] == 0 } {
    continue
  }
  set verb [lindex $words 0]
  if { $verb == "create" && [llength $words] == 2 } {
    set net_name [lindex $words 1]
    if { [$block findNet $net_name] != "NULL" || [dict exists $created $net_name] } {
      utl::error FLW 1135 "$changes_file line $number: net '$net_name' exists already"
    }
    dict set created $net_name $number
  } elseif { $verb == "delete" && [llength $words] == 2 } {
    set net_name [lindex $words 1]
    set net [$block findNet $net_name]
    if { $net == "NULL" || [dict exists $deleted $net_name] } {
      utl::error FLW 1147 "$changes_file line $number: no net '$net_name' to delete, or deleted twice"
    }
    if { [$net isSpecial] } {
      utl::error FLW 1141 "$changes_file line $number: '$net_name' is a supply net"
    }
    dict set deleted $net_name $net
  } elseif { $verb == "disconnect" && [llength $words] == 2 } {
    set iterm [eco_pin [lindex $words 1] $number]
    if { [$iterm getNet] == "NULL" } {
      utl::error FLW 1136 "$changes_file line $number: '[lindex $words 1]' is on no net"
    }
    if { [dict exists $freed [lindex $words 1]] } {
      utl::error FLW 1137 "$changes_file line $number: '[lindex $words 1]' is disconnected twice"
    }
    dict set freed [lindex $words 1] $number
    lappend breaks [list [lindex $words 1] $iterm [$iterm getNet]]
  } elseif { $verb == "connect" && [llength $words] == 3 } {
    lassign [lrange $words 1 2] pin_text net_name
    set iterm [eco_pin $pin_text $number]
    if { [$iterm getNet] != "NULL" && ![dict exists $freed $pin_text] } {
      utl::error FLW 1138 "$changes_file line $number: '$pin_text' is on net '[[$iterm getNet] getName]', so the list must disconnect it first"
    }
    if { [dict exists $freed $pin_text] && [dict get $freed $pin_text] < 0 } {
      utl::error FLW 1139 "$changes_file line $number: '$pin_text' is connected twice"
    }
    dict set freed $pin_text -1
    set net [$block findNet $net_name]
    if { $net == "NULL" && ![dict exists $created $net_name] } {
      utl::error FLW 1140 "$changes_file line $number: no net is named '$net_name' (a new net needs a create line)"
    }
    if { $net != "NULL" && [$net isSpecial] } {
      utl::error FLW 1141 "$changes_file line $number: '$net_name' is a supply net"
    }
    lappend makes [list $pin_text $iterm $net_name]
  } else {
    utl::error FLW 1142 "$changes_file line $number: '[string trim $line]' is not create NET, delete NET, disconnect INST/PIN or connect INST/PIN NET"
  }
}
if { [llength $breaks] + [llength $makes] == 0 } {
  utl::error FLW 1143 "$changes_file holds no change"
}

# Every cell and filler, and every wire, as they stand
proc eco_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_wire { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set items {}
  for { set index 0 } { $index < [$wire count] } { incr index } {
    lappend items [$wire getOpcode $index] [$wire getData $index]
  }
  return $items
}

set cells_before [eco_cells]
set wires_before {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set wires_before [$net getName] [eco_wire $net]
  }
}

# Connections broken and made, inside an incremental session of the global router. A
# dont_touch mark on a touched cell or net is lifted for the edit and set again after it.
set touched {}
set marked {}
proc eco_lift { object } {
  if { [$object isDoNotTouch] } {
    $object setDoNotTouch 0
    lappend ::marked $object
  }
}

global_route -start_incremental
foreach change $breaks {
  lassign $change pin_text iterm net
  eco_lift [$iterm getInst]
  eco_lift $net
  $iterm disconnect
  dict set touched [$net getName] $net
  eco_report "broken  $pin_text from [$net getName]"
}
dict for {net_name number} $created {
  odb::dbNet_create $block $net_name
  eco_report "created net $net_name"
}
foreach change $makes {
  lassign $change pin_text iterm net_name
  set net [$block findNet $net_name]
  eco_lift [$iterm getInst]
  eco_lift $net
  $iterm connect $net
  dict set touched $net_name $net
  eco_report "made    $pin_text to $net_name"
}

# A deleted net must be empty now; it loses its wire and leaves the design
dict for {net_name net} $deleted {
  set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { $pins > 0 } {
    utl::error FLW 1148 "net '$net_name' still has $pins pins, so it cannot be deleted"
  }
  eco_lift $net
  set ::marked [lsearch -all -inline -not -exact $::marked $net]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
  dict unset touched $net_name
  eco_report "deleted net $net_name"
}

# Only the touched nets lose their wires, and every other wire stays in the design
set rerouted 0
dict for {net_name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { $pins > 1 } {
    incr rerouted
    eco_report "routed  $net_name ($pins pins)"
  } else {
    eco_report "left    $net_name unrouted, with $pins of 2 or more pins"
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_eco_congestion.rpt

# The router cures antennas with metal bridges alone, so no diode or repeater is added
set drc_file $::env(REPORTS_DIR)/metal_eco_drc.rpt
file delete $drc_file

# With ECO_HOLD_WIRES = 1 every other routed net is held: its wire is copied into special wiring,
# which the detailed router takes as a fixed obstacle, and detached meanwhile, so the router reads
# each shape once. After the route the net is regular again with its own wire attached, untouched.
# Without it, the router may shift a neighbour to make way.
set held {}
if { [info exists ::env(ECO_HOLD_WIRES)] && $::env(ECO_HOLD_WIRES) } {
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] == "NULL" } {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin [$net getWire]
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        if { [$shape getTechVia] != "NULL" } {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    lappend held $net $wire
  }
  eco_report "held    [expr { [llength $held] / 2 }] routed nets as fixed wiring"
}

detailed_route -output_drc $drc_file -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -bridge_antennas -verbose 1

foreach {net wire} $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}
foreach object $marked {
  $object setDoNotTouch 1
}

# Router violations, antennas and the comparison with the start
if { ![file exists $drc_file] } {
  utl::error FLW 1146 "the router wrote no violation report $drc_file"
}
set handle [open $drc_file]
set drc_text [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type} $drc_text]
if { $violations == 0 && [string trim $drc_text] != "" } {
  utl::error FLW 1144 "$drc_file holds no violation line the stage can read"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antennas.log]

set cells_after [eco_cells]
set added 0
set removed 0
set moved 0
set resized 0
dict for {name now} $cells_after {
  if { ![dict exists $cells_before $name] } {
    incr added
    eco_report "added   $name [lindex $now 0]"
    continue
  }
  set was [dict get $cells_before $name]
  if { [lindex $was 0] != [lindex $now 0] } {
    incr resized
    eco_report "resized $name [lindex $was 0] -> [lindex $now 0]"
  }
  if { [lrange $was 1 end] != [lrange $now 1 end] } {
    incr moved
    eco_report "moved   $name [lrange $was 1 end] -> [lrange $now 1 end]"
  }
}
dict for {name was} $cells_before {
  if { ![dict exists $cells_after $name] } {
    incr removed
    eco_report "removed $name [lindex $was 0]"
  }
}

# The router may shift a sound wire of another net to make way, even under dont_touch (it
# moved a clock net's wire by a jog in the first trial), so such nets are listed and counted
set shifted 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] || [dict exists $touched $name] } {
    continue
  }
  if { ![dict exists $wires_before $name] || [dict get $wires_before $name] != [eco_wire $net] } {
    incr shifted
    eco_report "shifted $name, which the list does not touch, to make way"
  }
}

set figures [list \
  "connections broken" [llength $breaks] {} \
  "connections made" [llength $makes] {} \
  "nets created" [dict size $created] {} \
  "nets deleted" [dict size $deleted] {} \
  "nets routed again" $rerouted {} \
  "cells added" $added 0 \
  "cells removed" $removed 0 \
  "cells moved" $moved 0 \
  "cells resized" $resized 0 \
  "other nets shifted by the router" $shifted {} \
  "router violations" $violations 0 \
  "antenna violations" $antennas 0]
set failed {}
foreach {label value required} $figures {
  if { $required != "" && $value != $required } {
    lappend failed $label
    eco_report [format "%-34s %6d  FAIL, must be %d" $label $value $required]
  } else {
    eco_report [format "%-34s %6d" $label $value]
  }
}

set handle [open $::env(REPORTS_DIR)/metal_eco.rpt w]
puts $handle "changes from $changes_file"
puts $handle [join $report_lines \n]
if { [llength $failed] > 0 } {
  puts $handle "metal-only change failed: [join $failed {, }]"
  close $handle
  utl::error FLW 1145 "metal-only change failed: [join $failed {, }]"
}
puts $handle "metal-only change passed"
close $handle

orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
