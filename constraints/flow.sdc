# ============================================================================
# flow.sdc : layout constraints, functional clocks with scan free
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

# Driver
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ============================================================================
# Shared constraints
# ============================================================================

# The path counts from the project's root, where every tool runs, because
# the flow reads a copy of this file from its results folder.
source constraints/common.sdc

# ============================================================================
# Core scan interfaces
# ============================================================================

# Scan chains 0 to 15
# The scan ports take the fabric budget in the layout.
set_input_delay  {*}$core_outside -max 470 $core_scan_in
set_input_delay  {*}$core_outside -min   0 $core_scan_in
set_output_delay {*}$core_outside -max 470 $core_scan_out
set_output_delay {*}$core_outside -min   0 $core_scan_out

# Scan enable
# scan_en is left free, so the chain links and the clock gates' test pins
# are timed at the core period and get hold repair.
set_input_delay  {*}$core_outside -max 470 [get_ports scan_en]
set_input_delay  {*}$core_outside -min   0 [get_ports scan_en]

# Scan enable into the ring chain
# scan_en is timed to the core clock above. It changes only while both
# clocks are slowed for shift, so its paths into ring registers are bounded
# to one core period rather than timed between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks ring_clk]

# The stitch gates the ring chain's scan_out with scan_en, which settles
# before the first slow shift edge, so that port-to-port path is not timed.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[16]}]
