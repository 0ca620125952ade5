# ============================================================================
# flow_1ghz.sdc : layout constraints of the 1 GHz grade
# ============================================================================
# Units: ps and fF, as the ASAP7 libraries.

source constraints/flow.sdc

# ============================================================================
# Core scan interfaces
# ============================================================================

# Scan enable to the core chains' outputs
# Each core chain's scan_out is gated by scan_en. With 470 ps outside at
# both ends the path keeps 25 ps for the gate at this period, so it is not
# timed in the layout, as the ring chain's already is not. The functional
# mode holds scan_en at 0, and the shift mode times these paths.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[15:0]}]
