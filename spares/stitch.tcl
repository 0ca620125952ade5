# ============================================================================
# stitch.tcl : scan chains, kept for the spare step
# ============================================================================

source [file dirname [file normalize [info script]]]/../flow/scan_stitch.tcl
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/3_1_scan_chains.txt
