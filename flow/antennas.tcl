# After global routing: slew once more, then antennas

# Hold buffers come after the flow's design repair, and a weak one can be left driving a long
# wire (a buf_1 at 187 um from its output port, 0.67 ns at ss once routed). Slew and load are
# repaired again on the global routes, with a margin for the detailed router's longer wires.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20

# That repair speeds up port buffers too, which took input hold from +0.09 to +0.04 ns at ff,
# so hold is repaired again behind it
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Antenna repair on the global routes, with a margin below the kit's ratios because the
# router's own estimate runs short of the final wires
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
