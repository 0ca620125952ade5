# ============================================================================
# parasitics.tcl : wire estimates for every layout step
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires run on M5 and above, not at the platform's mean
set_wire_rc -clock -layer M5

# The platform leaves the power-only layers without resistance, which
# stops the grid's drop analysis, so take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
