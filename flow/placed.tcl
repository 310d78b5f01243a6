# Placed timing and the placed layout for the checks

# The stage's constraints were written before the chains were stitched, so they lack the
# exceptions on the lockup latches
read_sdc $::env(CONSTRAINTS_SDC)
flow_require_constrained place

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 3 > $reports/placed_setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $reports/placed_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $reports/placed_hold_fast.rpt

utl::redirectStringBegin
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
set summary [open $reports/placed_summary.txt w]
puts -nonewline $summary [utl::redirectStringEnd]
close $summary

# Spare groups and revision ties stay where they were legalized
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "g_spare*" [$inst getName]] || [string match "u_regs.u_revision.*" [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}

write_def $::env(PLACED_DEF)
