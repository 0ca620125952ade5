# ============================================================================
# shift.sdc : scan shift mode, both clocks at 100 MHz
# ============================================================================
# Units: ps and fF, as the ASAP7 libraries.

# ============================================================================
# Clocks
# ============================================================================

# Functional core clock period in ps
# The shift clocks are slow, but the shared constraints bound the crossings
# and resets by the functional core period in every mode. make exports
# CORE_PERIOD_PS, and each sign-off configuration gives it to its modes.
set core_period $::env(CORE_PERIOD_PS)

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Mode
# Shift holds every scan mux on its chain input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Driver
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ============================================================================
# Shared constraints
# ============================================================================

# The fabric and ring ports carry nothing in shift. They keep their
# functional budgets so that every port stays timed.

# The path counts from the project's root, where every tool runs.
source constraints/common.sdc

# ============================================================================
# Core scan interfaces
# ============================================================================

# Scan chains 0 to 15
set_input_delay  {*}$core_outside -max 2500 $core_scan_in
set_input_delay  {*}$core_outside -min    0 $core_scan_in
set_output_delay {*}$core_outside -max 2500 $core_scan_out
set_output_delay {*}$core_outside -min    0 $core_scan_out

# Scan enable
set_input_delay  {*}$core_outside -max 2500 [get_ports scan_en]
set_input_delay  {*}$core_outside -min    0 [get_ports scan_en]
