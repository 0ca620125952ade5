# ============================================================================
# func.sdc : functional mode, both clocks at speed
# ============================================================================
# Units: ps and fF, as the ASAP7 libraries.

# ============================================================================
# Clocks
# ============================================================================

# Core clock period in ps
# One variable sets it for every tool: make exports CORE_PERIOD_PS, and each
# sign-off configuration gives it to its modes. The shared constraints bound
# the crossings and resets by the same figure.
set core_period $::env(CORE_PERIOD_PS)

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Mode
# Shift is off in this mode, so the scan muxes and clock-gate test pins are
# held at 0. The shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

# Driver
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ============================================================================
# Shared constraints
# ============================================================================

# The path counts from the project's root, where every tool runs, because
# the views read a copy of this file from their own folder.
source constraints/common.sdc

# ============================================================================
# Core scan interfaces
# ============================================================================

# Scan chains 0 to 15
# The chains are idle here. Their ports get the fabric budget so that every
# end of a chain stays timed.
set_input_delay  {*}$core_outside -max 470 $core_scan_in
set_input_delay  {*}$core_outside -min   0 $core_scan_in
set_output_delay {*}$core_outside -max 470 $core_scan_out
set_output_delay {*}$core_outside -min   0 $core_scan_out

# Scan enable
set_input_delay  {*}$core_outside -max 470 [get_ports scan_en]
set_input_delay  {*}$core_outside -min   0 [get_ports scan_en]
