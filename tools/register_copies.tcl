# ============================================================================
# register_copies.tcl : copies the router made of registers
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REGISTER_STAGE).odb $::env(REGISTER_STAGE).sdc

report_register_copies > $::env(REGISTER_REPORT)
write_register_changes $::env(REGISTER_REPORT).tsv
