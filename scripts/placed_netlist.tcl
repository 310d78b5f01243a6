# Netlist of the placed block, for its equivalence run: openroad -exit placed_netlist.tcl
# with PLACED_DEF, SRAM_LEF and NETLIST in the environment

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(PLACED_DEF)

# Taps carry no signal, so they stay out of the netlist
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(NETLIST)
