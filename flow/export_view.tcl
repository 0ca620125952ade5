# ============================================================================
# export_view.tcl : placed DEF and netlist for checks
# ============================================================================

set results $::env(LAYOUT_RESULTS)
set target  $::env(LAYOUT_HOME)

read_db $results/3_place.odb
write_def     $target/placed.def
write_verilog -remove_cells {TAPCELL*} $target/placed.v
