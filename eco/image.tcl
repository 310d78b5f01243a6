# Picture of the ECO's corner of the routed layout, with the new cells highlighted
set layout $::env(LAYOUT_DIR)
set lefs $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $lefs/sky130_fd_sc_hd.tlef
read_lef $lefs/sky130_fd_sc_hd_merged.lef
read_lef $layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(ECO_DEF)

# The area around every new cell, with a margin
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match "eco_*" $name] || [string match "u_regs.loop_hold*" $name] } {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [llength $boxes] == 0 } {
  utl::error FLW 1120 "no ECO cell in $::env(ECO_DEF)"
}
set margin [ord::microns_to_dbu 60]
set x0 [expr { [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin }]
set y0 [expr { [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin }]
set x1 [expr { [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin }]
set y1 [expr { [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin }]
set area [lmap value [list $x0 $y0 $x1 $y1] { ord::dbu_to_microns $value }]

proc draw { area } {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name "eco_*" -highlight 0
  select -type Inst -name "u_regs.loop_hold*" -highlight 0
  save_image -area $area -width 1600 $::env(IMAGE)
}

gui::show "draw {$area}" false
