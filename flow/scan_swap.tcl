# Every flop becomes its scan twin, with its scan enable on scan_en. Its scan data is tied low,
# one tie cell to a group of flops, until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]

# Spare flops were kept through dead logic removal. From here they take the clock tree, the
# reset tree and the scan enable buffers like any other register.
foreach inst [$block getInsts] {
  if { [string match "g_spare*.u_spare.u_flop" [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 950 "no scan_en net"
}

set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set group_size 32

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(.*__)(e?df[a-z]+_\d+)$} [$master getName] -> library cell] } {
    lappend flops [list [$inst getName] $inst "${library}s$cell"]
  }
}

set swapped 0
set tie_net "NULL"
foreach entry [lsort -index 0 $flops] {
  lassign $entry name inst twin_name
  set twin [$db findMaster $twin_name]
  if { $twin == "NULL" } {
    utl::error FLW 951 "flop $name has no scan twin $twin_name"
  }

  if { $swapped % $group_size == 0 } {
    set tie [odb::dbInst_create $block $tie_master "scan_tie_[expr { $swapped / $group_size }]"]
    set tie_net [odb::dbNet_create $block "scan_tie_net_[expr { $swapped / $group_size }]"]
    [$tie findITerm $tie_port] connect $tie_net
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set orient [$inst getOrient]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 952 "scan twin $twin_name of $name has no pin $pin"
    }
    $iterm connect $net
  }
  if { $region != "NULL" } {
    $region addInst $inst
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect $tie_net
  if { $status != "NONE" && $status != "UNPLACED" } {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  if { [regexp {__e?df[a-z]+_\d+$} [[$inst getMaster] getName]] } {
    lappend left [$inst getName]
  }
}
if { [llength $left] > 0 } {
  utl::error FLW 953 "flops left without scan: [lrange $left 0 9]"
}
utl::info FLW 954 "$swapped flops swapped to scan flops, scan data tied low in groups of $group_size"

# Exceptions that named the old flops went with them, so the constraints are read again
read_sdc $::env(CONSTRAINTS_SDC)
