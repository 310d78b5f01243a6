# Constraints of the routed block for one mode and corner, written with every reference pin resolved
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# Constraint source, read as the sign-off reads it
# The clock arrivals that pick each reference pin need the parasitics and the built tree, so the
# SPEF is read first.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(RAW_SDC)
