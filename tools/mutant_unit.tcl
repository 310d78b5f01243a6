# gatesyn tools/mutant_unit.tcl TOP OUT SOURCE.. [NAME=VALUE..]
set top [lindex $argv 0]
set out [lindex $argv 1]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set_thread_count 4

read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef

# Registers keep their names and polarity as in synth.tcl, so the mutant's netlist pairs with
# its own text register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Words with an equals sign are the unit's parameters (TAPS=5), the rest its sources
set options {}
set sources {}
foreach word [lrange $argv 2 end] {
  if {[string match *=* $word]} {
    lappend options -parameter $word
  } else {
    lappend sources $word
  }
}
read_rtl -top $top {*}$options {*}$sources

# Outputs that the proof leaves out (PORTS_OFF in mutant.mk), with the logic that only they need
if {[info exists ::env(PORTS_OFF)] && $::env(PORTS_OFF) ne ""} {
  remove_ports $::env(PORTS_OFF)
}

synthesize -period 12.58 -stages $out/stages
write_netlist $out/$top.v
