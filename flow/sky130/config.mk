# swa on sky130hd: flow settings by stage
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DIR := $(PROJECT_DIR)/flow
LAYOUT_DIR ?= $(PROJECT_DIR)/build/pnr/sky130

export DESIGN_NAME = swa
export DESIGN_NICKNAME = swa
export PLATFORM = sky130hd
export NUM_CORES = 8

# Design
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/syn/sky130/swa.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/swa.sdc
export CONSTRAINTS_SDC := $(SDC_FILE)
export KIT = sky130
export SIGNOFF_MODE = func
export PLATFORM_TCL = $(FLOW_DIR)/session.tcl
export POST_SYNTH_TCL = $(FLOW_DIR)/check_constraints.tcl

# Views: the SRAM's run-time copies in both corners, since it has a typical view only
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LEFS = $(LAYOUT_DIR)/views/$(SRAM).lef
export ADDITIONAL_LIBS = $(LAYOUT_DIR)/views/$(SRAM)_TT_1p8V_25C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Floorplan
include $(LAYOUT_DIR)/floorplan.mk
export FLOORPLAN_DATA = $(LAYOUT_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/outline.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep_spares.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_power.tcl

# Routing layers: signals on met1 to met4, the grid on met4 and met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Placement. At a density of 0.50 the logic spread, and its buffer and clock trees with it,
# which cost 1.7 mW at 100 MHz.
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/legalize.tcl
export PADDED_CELLS = $(firstword $(TIELO_CELL_AND_PORT))
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed.tcl
export PLACED_DEF = $(LAYOUT_DIR)/placed.def
export SKIP_REPORT_METRICS = 1

# Scan: chains stitched by placement after global placement. The constraints leave scan_en
# free in the flow, so that the scan paths get hold repair too.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = $(LAYOUT_DIR)/scan_chains.txt
export FLOW_SCAN_PATHS = 1

# Clock trees: the buffer and inverter families named, since left to choose the tree builder took
# the clkbuf family in one run, which it reports as 37% more latency (4.15 ns against 3.1 ns
# at ss).
CTS_CELLS := $(foreach size,1 2 4 6 8 12 16,sky130_fd_sc_hd__buf_$(size) sky130_fd_sc_hd__inv_$(size))

# Clock trees: skew bounded, so the tree builder does not trade it for slack. Timing is
# repaired in the hook, once the port budgets have been set again on the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.15 -apply_ndr none \
  -buf_list {$(CTS_CELLS)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_built.tcl
export HOLD_SLACK_MARGIN = 0.1

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl

# Finishing: metal fill, and the SRAM's layout for the stream
export USE_FILL = 1
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/fill.tcl
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
