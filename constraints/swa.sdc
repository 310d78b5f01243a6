# Petworth-SWA timing constraints for both kits

# Kit and mode
if {[info exists ::KIT]} {
    set kit $::KIT
} elseif {[info exists ::env(KIT)]} {
    set kit $::env(KIT)
} elseif {[llength [get_lib_cells -quiet */sky130_fd_sc_hd__buf_4]]} {
    set kit sky130
} elseif {[llength [get_lib_cells -quiet */sg13g2_buf_4]]} {
    set kit ihp
} else {
    error "swa.sdc: set KIT to sky130 or ihp"
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "swa.sdc: unknown mode $mode"
}

# Speed grade: the core clock's period in ns, 12.58 (79.488 MHz) unless CORE_PERIOD asks for
# the 100 MHz grade. Nothing else in this file depends on the grade.
if {[info exists ::CORE_PERIOD]} {
    set grade_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set grade_period $::env(CORE_PERIOD)
} else {
    set grade_period 12.58
}
if {$grade_period != 12.58 && $grade_period != 10.0} {
    error "swa.sdc: CORE_PERIOD is 12.58 or 10.00, not $grade_period"
}

switch -- $kit {
    sky130 {
        set driver sky130_fd_sc_hd__buf_4
    }
    ihp {
        set driver sg13g2_buf_4
    }
    default {
        error "swa.sdc: unknown kit $kit"
    }
}

# Clocks
if {$mode eq "func"} {
    create_clock -name clk -period $grade_period [get_ports clk]
    create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
} else {
    create_clock -name clk -period 40.0 [get_ports clk]
}
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Both test inputs are static in each mode. test_mode also steers the register clock mux
# (u_reg_clock_mux.u_cell), which passes reg_clk in func and clk in shift, so the register
# side needs no clock of its own behind the mux, and the reset synchronizers are bypassed in shift.
# The layout flow sets FLOW_SCAN_PATHS and leaves scan_en free in func, so that the scan paths
# get hold repair with the functional ones. Both modes here still hold it by case analysis.
if {[info exists ::env(FLOW_SCAN_PATHS)] && $::env(FLOW_SCAN_PATHS)} {
    set scan_paths 1
} else {
    set scan_paths 0
}
if {$mode eq "func" && $scan_paths} {
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The sky130 SRAMs of 512 and 256 words have a typical view only. Their derates come from the
# kit's corner views (constraints/sram_derate.py): the sibling sram_1rw1r_32_256_8's largest SS/TT delay ratio,
# 1.100, times the cells' ss delay ratio from 1.76 V to 1.60 V at -40 C, 1.289, gives 1.419 late;
# its smallest FF/TT ratio, 0.899, times the ff ratio from 1.76 V to 1.95 V, 0.840, gives 0.755 early.
# Setup and hold times both grow by the late figure, so neither check gains from the derate.
if {$kit eq "sky130"} {
    set_timing_derate -cell_delay -late 1.42 [get_lib_cells */sky130_sram_*_1rw1r_32x*_8]
    set_timing_derate -cell_delay -early 0.75 [get_lib_cells */sky130_sram_*_1rw1r_32x*_8]
    set_timing_derate -cell_check -late 1.42 [get_lib_cells */sky130_sram_*_1rw1r_32x*_8]
    set_timing_derate -cell_check -early 1.42 [get_lib_cells */sky130_sram_*_1rw1r_32x*_8]
}

# Ports
set_driving_cell -lib_cell $driver -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM's 0.04 ns limit on its address and mask pins is met by no cell, so the flow reads
# a view without it and this limit, the one its view sets on its other pins, stands in.
if {$kit eq "sky130"} {
    set_max_transition 0.5 [current_design]

    # Every table of the SRAM's view stops at 0.04 ns of input slew, so its inputs and clocks
    # are buffered at the pin to about 0.15 ns at ss. The timer takes no slew limit on a pin,
    # so that figure is held in the layout's copy of the view (constraints/sram_liberty.py).
}

source /opt/signoff/sdc.tcl

if {$mode eq "func"} {
    # Core interface on clk
    set core [at_mean_arrival clk]
    set_input_delay {*}$core -max 5.0 [get_ports {in_valid in_line* in_data* scan_in*}]
    set_input_delay {*}$core -min 0.0 [get_ports {in_valid in_line* in_data* scan_in*}]
    set_input_delay {*}$core -max 6.3 [get_ports {te_valid te_line* te_error* sym_tick}]
    set_input_delay {*}$core -min 0.0 [get_ports {te_valid te_line* te_error* sym_tick}]
    set_output_delay {*}$core -max 5.7 [get_ports {te_ready out_* scan_out*}]
    set_output_delay {*}$core -min 0.0 [get_ports {te_ready out_* scan_out*}]

    # Register port on reg_clk
    set register [at_mean_arrival reg_clk]
    set_input_delay {*}$register -max 10.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
    set_input_delay {*}$register -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
    set_output_delay {*}$register -max 5.7 [get_ports {reg_ack reg_rdata*}]
    set_output_delay {*}$register -min 0.0 [get_ports {reg_ack reg_rdata*}]

    if {$scan_paths} {
        # Free scan_en in the layout flow: the shift budget, a quarter of the period
        set_input_delay {*}$core -max [expr {$grade_period / 4.0}] [get_ports scan_en]
        set_input_delay {*}$core -min 0.0 [get_ports scan_en]

        # The register side runs on clk in shift, so scan paths between it and clk are no
        # paths in func. scan_en into the register side has none.
        set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]

        # In shift the register port is timed on clk, and the register side's clock comes
        # through the mux and its own tree, which the flow matches to the clk registers' mean
        # arrival at ss only. At ff it lags that mean by up to about 0.13 ns, which func never
        # sees. The flow times the port's hold 0.15 ns early, so that its repair covers shift.
        set_input_delay {*}$register -min -0.15 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]

        # The flow's hold estimate at the core inputs ran 0.06 ns above the extracted figure at
        # ff, so it times their hold 0.1 ns early
        set_input_delay {*}$core -min -0.1 [get_ports {in_valid in_line* in_data* scan_in* te_valid te_line* te_error* sym_tick}]
    }

    # The lockup latches at each end of the register side's scan segment (in the layout only)
    # pass data between clk and reg_clk in func, where the clocks have no phase relation and
    # the path is a scan path. Each opens half a period after its source, which covers the next
    # flop's hold in shift, where both sides run on clk. One clk period bounds them in func.
    set lockups [get_cells -quiet scan_lockup_*]
    if {[llength $lockups]} {
        set_max_delay $grade_period -ignore_clock_latency -from $lockups
        set_false_path -hold -from $lockups
    }
} else {
    # Every port on clk in shift
    set core [at_mean_arrival clk]
    set inputs [get_ports {in_* te_valid te_line* te_error* sym_tick reg_req reg_write reg_addr* reg_wdata* scan_en test_mode scan_in*}]
    set_input_delay {*}$core -max 10.0 $inputs
    set_input_delay {*}$core -min 0.0 $inputs
    set_output_delay {*}$core -max 10.0 [all_outputs]
    set_output_delay {*}$core -min 0.0 [all_outputs]
}

# Resets
if {$mode eq "func"} {
    set core_period $grade_period
    set register_period 20.0
} else {
    set core_period 40.0
    set register_period 40.0
}

# rst_n is asynchronous to clk and starts the core reset synchronizer and, through an AND with
# reg_rst_n, the register side's (in shift it reaches those registers through the bypass). Its
# release is bounded to one clk period and has no hold check, because the synchronizers own the
# release timing.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n starts the register-side reset synchronizer alone, bounded to one period of the
# clock behind the mux.
set_max_delay $register_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossing
if {$mode eq "func"} {
    # The request and flush levels enter two-flop synchronizers on clk. Bounded to one clk
    # period so that the first stage sees a settled level one cycle after it moves; reg_clk and
    # clk have no phase relation, so there is no hold check.
    set request_sync [get_cells u_reg_cdc.u_request_sync.stage1*]
    set_max_delay $grade_period -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
    set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

    # The held write flag, address and data are loaded at the reg_clk edge that raises the request
    # and stay until the acknowledge is seen. The core takes them one clk edge after the request
    # has passed both synchronizer stages, so one clk period bounds them with room to spare.
    set held [get_cells {u_reg_cdc.hold_write* u_reg_cdc.hold_address* u_reg_cdc.hold_data*}]
    set_max_delay $grade_period -ignore_clock_latency -from $held -to [get_clocks clk]
    set_false_path -hold -from $held -to [get_clocks clk]

    # The acknowledge and flush acknowledge levels enter two-flop synchronizers on the register
    # side, bounded to one reg_clk period for the same reason.
    set acknowledge_sync [get_cells u_reg_cdc.u_acknowledge_sync.stage1*]
    set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
    if {$scan_paths} {
        # In shift these paths run on clk alone, and the register side's leaves lag the core's
        # by up to 0.22 ns at ff, behind the clock mux. Func has no hold check here, so the flow
        # asks for 0.45 ns of data delay (lag, hold time and uncertainty, with 0.13 ns to spare).
        set_min_delay 0.45 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
    } else {
        set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync
    }

    # The read data register is loaded at the clk edge that raises the acknowledge and holds
    # until the next access, which cannot start before the acknowledge has fallen. The register
    # side takes it two reg_clk edges after the first synchronizer stage has caught the
    # acknowledge, so one reg_clk period bounds it with room to spare.
    set read_data [get_cells u_regs.read_data*]
    set_max_delay 20.0 -ignore_clock_latency -from $read_data -to [get_clocks reg_clk]
    if {$scan_paths} {
        # The same shift hold as the acknowledge's
        set_min_delay 0.45 -ignore_clock_latency -from $read_data -to [get_clocks reg_clk]
    } else {
        set_false_path -hold -from $read_data -to [get_clocks reg_clk]
    }
}
