# Supply grid: met1 rails, met4 and met5 straps, macros joined from met5
source $::env(FLOORPLAN_DATA)

# Supply pins
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
lassign $::floorplan_met4_strap met4_width met4_pitch met4_offset
lassign $::floorplan_met5_strap met5_width met5_pitch met5_offset met5_spacing met5_first
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset

# Turned macros have their lower supply bars along the met5 straps, and the floorplan gives the offset,
# order and spacing that lay a strap of each supply on its bar
set met5_spacing_option {}
if { $met5_spacing ne "" } {
  set met5_spacing_option [list -spacing $met5_spacing -starts_with $met5_first]
}
# Turned macros also have a pair of supply bars near their upper edge, off the regular straps'
# pattern and in the other order: a pair of straps of its own lies on them in each row. Laid
# first, it makes the regular straps that would crowd it give way.
if { [info exists ::floorplan_met5_upper_strap] } {
  lassign $::floorplan_met5_upper_strap upper_width upper_pitch upper_offset upper_spacing upper_first
  add_pdn_stripe -grid core -layer met5 -width $upper_width -pitch $upper_pitch -offset $upper_offset \
    -spacing $upper_spacing -starts_with $upper_first -extend_to_boundary
}
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
  {*}$met5_spacing_option -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macros: the met5 straps cross their met4 supply bars
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::floorplan_macro_master \
  -halo "$::floorplan_halo $::floorplan_halo $::floorplan_halo $::floorplan_halo"
add_pdn_connect -grid macros -layers {met4 met5}
