# Picture of the routed layout, from the final DEF
set layout $::env(LAYOUT_DIR)
set lefs $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $lefs/sky130_fd_sc_hd.tlef
read_lef $lefs/sky130_fd_sc_hd_merged.lef
read_lef $layout/views/$::env(LAYOUT_SRAM).lef
read_def $layout/final.def

proc draw { layout } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 2.5 $layout/layout.png
}

gui::show "draw $layout" false
