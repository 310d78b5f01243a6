# gatesyn tools/synth.tcl KIT TAPS|rtl OUT FILELIST VIEWS [DEPTH]
lassign $argv kit taps out file_list views depth
if {$depth eq ""} {
    set depth 512
}
set pdk $::env(PDK_ROOT)
set_thread_count 4

# Libraries, slow corner first, macros last
switch -- $kit {
    sky130 {
        set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd
        set macros $pdk/sky130A/libs.ref/sky130_sram_macros
        read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
        set sram [dict get {512 sky130_sram_2kbyte_1rw1r_32x512_8 256 sky130_sram_1kbyte_1rw1r_32x256_8} $depth]
        read_liberty $views/${sram}_TT_1p8V_25C.lib
        read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
        read_lef $cells/lef/sky130_fd_sc_hd.lef
        read_lef $macros/lef/$sram.lef

        # Scan flops come in after the floorplan, and enable flops would become the slower
        # sedfxtp there.
        set_dont_use {
            sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
            sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
            sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
            sky130_fd_sc_hd__clkdlybuf*
        }
        set clock_cells {sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__mux2_*}
    }
    ihp {
        set cells $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
        set macros $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
        read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        set sram RM_IHPSG13_2P_${depth}x32_c2_bm_bist
        read_liberty $macros/lib/${sram}_slow_1p08V_125C.lib
        read_lef $cells/lef/sg13g2_tech.lef
        read_lef $cells/lef/sg13g2_stdcell.lef
        read_lef $macros/lef/$sram.lef

        set_dont_use {
            sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
            sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
        }
        set clock_cells {sg13g2_slgcp_* sg13g2_mux2_*}
    }
    default {
        error "unknown kit $kit"
    }
}

# Paths between registers get 5% beyond the layout's own derate, which placement and
# routing tend to take
set_layout_estimate -figures {derate 0.05}

# The IHP reference is never laid out, so nothing rebuilds the fan-out trees or repairs the
# paths that the layout estimate counts on. It is built as a netlist without layout: no port
# buffers, and a free period that stops at clk's 12.58 ns.
if {$kit eq "ihp"} {
    set_layout_estimate -no_port_buffers -figures {derate 0.05}
    set_free_period -least 12.58
}

# Registers keep their names and polarity, for the equivalence check and sign-off's rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set handle [open $file_list]
set files [split [string trim [read $handle]] "\n"]
close $handle
set options {}
if {$taps ne "rtl"} {
    lappend options -parameter TAPS=$taps
}
if {$depth != 512} {
    lappend options -define SWA_DEPTH=$depth
}
read_rtl -top swa {*}$options {*}$files

# Constraints of the functional mode, at the layout's core period on sky130 and at 79.488 MHz
# for the IHP reference
set KIT $kit
set SIGNOFF_MODE func
if {$kit eq "ihp"} {
    set CORE_PERIOD 12.58
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set CORE_PERIOD $::env(CORE_PERIOD)
}

# With no port buffers, synthesis gives a port that case analysis holds constant no tree,
# which left scan_en on 30 pins against the fan-out limit of 8. The IHP reference leaves it
# free, as the layout flow does, so that its clock gate enables get a tree.
if {$kit eq "ihp"} {
    set ::env(FLOW_SCAN_PATHS) 1
}
read_sdc -read_dir /opt/signoff constraints/swa.sdc

# Instantiated clock cells stay even where an enable is constant
set kept {}
foreach cell [get_cells -hierarchical -quiet *u_cell] {
    foreach pattern $clock_cells {
        if {[string match $pattern [get_property $cell ref_name]]} {
            lappend kept $cell
        }
    }
}
if {![llength $kept]} {
    error "no clock gate or clock mux found"
}
set_dont_touch $kept
puts "kept [llength $kept] clock cells"

# Spare cells and the revision's tie cells have open or constant outputs, and stay as they are
set spares [get_cells -hierarchical -quiet {*u_spare* *u_revision*}]
set spare_cells {}
foreach cell $spares {
    if {![string is true -strict [get_property $cell is_hierarchical]]} {
        lappend spare_cells $cell
    }
}
if {$kit eq "sky130" && ![llength $spare_cells]} {
    error "no spare or revision cell found"
}
if {[llength $spare_cells]} {
    set_dont_touch $spare_cells
}
puts "kept [llength $spare_cells] spare and revision cells"

if {$kit eq "ihp"} {
    synthesize -tradeoff 1 -stages $out/stages
} else {
    synthesize -stages $out/stages
}

report_results > $out/results.txt

# A free period that settles above the clock gives no FLOW-042
if {$kit eq "ihp"} {
    set handle [open $out/results.txt]
    set found [regexp {at the period found ([0-9.]+)} [read $handle] -> period]
    close $handle
    set clock_period [get_property [get_clocks clk] period]
    if {!$found || $period > $clock_period + 0.001} {
        error "synthesis: the free period did not settle at clk"
    }
}

report_estimate -path_count 4 > $out/estimate.txt
report_checks -group_path_count 10 -fields {fanout} > $out/paths.txt
report_checks -path_delay max -format end -group_path_count 3000 > $out/endpoints.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
write_register_record $out/registers.tsv
write_netlist $out/swa.v
