# Pictures of the floorplan and the placement, from the placed DEF
set layout $::env(LAYOUT_DIR)
set lefs $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $lefs/sky130_fd_sc_hd.tlef
read_lef $lefs/sky130_fd_sc_hd_merged.lef
read_lef $layout/views/$::env(LAYOUT_SRAM).lef
read_def $layout/placed.def

proc draw { layout } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Layers/met3" visible true
  gui::set_display_controls "Layers/met4" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  save_image -resolution 2.5 $layout/placement.png

  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Layers/met5" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  save_image -resolution 2.5 $layout/floorplan.png
}

gui::show "draw $layout" false
