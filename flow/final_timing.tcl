# ============================================================================
# final_timing.tcl : routed timing with parasitics read per corner
# ============================================================================

# The stock report reads the extracted parasitics once for both corners,
# which leaves fast-corner hold a few ps off sign-off, so each corner
# reads them again here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_corners.rpt

# Setup at SS
report_checks -path_delay max -corner slow -format slack_only > $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} >> $report

# Hold at FF
report_checks -path_delay min -corner fast -format slack_only >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} >> $report

report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
