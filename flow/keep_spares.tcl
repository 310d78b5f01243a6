# Spare cells and revision ties, kept from the first step of the floorplan
set block [ord::get_db_block]

# Their outputs are open or constant, so dead logic removal, tie repair and buffer removal
# would take them out. Their own nets stay as they are too. The clock, reset and scan enable
# nets that they share with the rest of the block are left free.
set kept_cells 0
set kept_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match "g_spare*.u_spare.*" $name] && ![string match "u_regs.u_revision.*" $name] } {
    continue
  }
  $inst setDoNotTouch 1
  incr kept_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || ![$iterm isOutputSignal] } {
      continue
    }
    $net setDoNotTouch 1
    incr kept_nets
  }
}
if { $kept_cells == 0 } {
  utl::error FLW 1060 "no spare or revision cell in the netlist"
}
utl::info FLW 1061 "kept $kept_cells spare and revision cells and $kept_nets of their nets"
