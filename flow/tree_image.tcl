# Picture of the placed block with the core reset tree and the SRAM port gates highlighted
set layout $::env(LAYOUT_DIR)
set lefs $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $lefs/sky130_fd_sc_hd.tlef
read_lef $lefs/sky130_fd_sc_hd_merged.lef
read_lef $layout/views/$::env(LAYOUT_SRAM).lef
read_def $layout/final.def

proc draw { image } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Net -name "reset_tree_*" -highlight 0
  select -type Inst -name "reset_tree_*" -highlight 0
  select -type Inst -name "u_line_buffer_*.u_sram.u_*_gate.u_cell" -highlight 1
  select -type Inst -name "macro_clock_*" -highlight 1
  save_image -resolution 2.5 $image
}

gui::show "draw $::env(IMAGE)" false
