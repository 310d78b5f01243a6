# Metal fill out of the notch
source $::env(FLOORPLAN_DATA)

# The fill step reads no routing obstruction, so it fills the notch too. The chip routes
# there and reaches the pins on the notch edges, so any fill shape that touches it is removed.
set block [ord::get_db_block]
lassign [lmap value $::floorplan_notch { ord::microns_to_dbu $value }] nx0 ny0 nx1 ny1
set removed 0
set kept 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  if { [$box xMax] >= $nx0 && [$box xMin] <= $nx1 && [$box yMax] >= $ny0 && [$box yMin] <= $ny1 } {
    odb::dbFill_destroy $fill
    incr removed
  } else {
    incr kept
  }
}
utl::info FLW 960 "$removed fill shapes removed from the notch, $kept kept"

# This hook runs after the stage has written its database, so it writes it again
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
