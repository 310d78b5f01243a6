# Line buffer macros in two banks, found by their master's class
source $::env(FLOORPLAN_DATA)

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

set placed {}
foreach inst $macros {
  set name [$inst getName]
  if { ![regexp {u_line_buffer(?:_|\[)(\d+)} $name -> line] } {
    utl::error FLW 920 "macro $name belongs to no line buffer"
  }
  set slot [lsearch -inline -index 0 $::floorplan_macros $line]
  if { $slot == "" } {
    utl::error FLW 921 "line $line of macro $name has no place in the floorplan"
  }
  if { [dict exists $placed $line] } {
    utl::error FLW 922 "line $line has two macros: $name and [dict get $placed $line]"
  }
  lassign $slot - x y orientation
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  dict set placed $line $name
}
if { [dict size $placed] != [llength $::floorplan_macros] } {
  utl::error FLW 923 "[dict size $placed] macros found, the floorplan places [llength $::floorplan_macros]"
}

# Legality: inside the core, clear of the notch, on the grids, no overlap with halos
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set notch [lmap value $::floorplan_notch { ord::microns_to_dbu $value }]
set grid [[ord::get_db_tech] getManufacturingGrid]
set rows [$block getRows]
set row_origin [lindex [[lindex $rows 0] getOrigin] 1]
set row_height [[[lindex $rows 0] getSite] getHeight]
set halo [ord::microns_to_dbu $::floorplan_halo]
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if { $x0 < [ord::microns_to_dbu $core_x0] || $y0 < [ord::microns_to_dbu $core_y0]
       || $x1 > [ord::microns_to_dbu $core_x1] || $y1 > [ord::microns_to_dbu $core_y1] } {
    utl::error FLW 924 "macro $name lies outside the core"
  }
  lassign $notch nx0 ny0 nx1 ny1
  if { $x1 > $nx0 && $y1 > $ny0 } {
    utl::error FLW 925 "macro $name reaches into the notch"
  }
  if { $x0 % $grid != 0 || $y0 % $grid != 0 } {
    utl::error FLW 926 "macro $name is off the manufacturing grid"
  }
  if { ($y0 - $row_origin) % $row_height != 0 } {
    utl::error FLW 927 "macro $name is off the rows grid"
  }
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if { $x0 < $ox1 + $halo && $ox0 < $x1 + $halo && $y0 < $oy1 + $halo && $oy0 < $y1 + $halo } {
      utl::error FLW 928 "macro $name overlaps $other_name or its halo"
    }
  }
  lappend boxes [list $name $x0 $y0 $x1 $y1]
  utl::info FLW 929 "[format {%-34s %9.3f %9.3f %s} $name [ord::dbu_to_microns $x0] \
    [ord::dbu_to_microns $y0] [$inst getOrient]]"
}

# Capture registers of each line in a band along its macro's read data edge. The macro's port
# clock gates stay out of it, since they are placed at the macro's clock pins after the tree.
foreach capture $::floorplan_captures {
  lassign $capture line box
  set prefix "u_line_buffer_${line}."
  set members {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string first "${prefix}u_sram." [$inst getName]] == 0 } {
      continue
    }
    if { [string first $prefix [$inst getName]] == 0 && [$master isSequential] && ![$master isBlock] } {
      lappend members $inst
    }
  }
  if { [llength $members] == 0 } {
    utl::error FLW 932 "line $line has no capture registers named $prefix*"
  }
  set region [odb::dbRegion_create $block "capture_$line"]
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  foreach inst $members {
    $region addInst $inst
  }
  utl::info FLW 931 "[llength $members] registers of line $line held in [format {%.1f %.1f %.1f %.1f} {*}$box]"
}
