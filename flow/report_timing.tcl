# ============================================================================
# report_timing.tcl : slack and worst paths of a saved stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

if {[string match 3_* $::env(REPORT_STAGE)]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Worst setup paths, one per endpoint
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format end
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout}

# Worst hold paths
report_checks -path_delay min -corner fast -group_path_count 10 -format end
