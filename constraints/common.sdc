# ============================================================================
# common.sdc : constraints shared by every mode
# ============================================================================
# Units: ps and fF, as the ASAP7 libraries.
# The mode file sets core_period, the core clock's functional period, first.

# ============================================================================
# Clocks
# ============================================================================

# Core clock
set_clock_uncertainty -setup  35 [get_clocks clk]
set_clock_uncertainty -hold    8 [get_clocks clk]

# Ring clock
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold    8 [get_clocks ring_clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register files have a typical view only, so they take twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Loads
# ============================================================================

set fabric_inputs  [get_ports {nz_valid nz_data[*] x_valid x_data[*] y_ready}]
set fabric_outputs [get_ports {nz_ready x_ready y_valid y_last y_data[*]}]
set ring_inputs    [get_ports {ring_in_valid ring_in_frame[*]}]
set ring_outputs   [get_ports {ring_out_valid ring_out_frame[*]}]
set core_scan_in   [get_ports {scan_in[15:0]}]
set core_scan_out  [get_ports {scan_out[15:0]}]
set ring_scan_in   [get_ports {scan_in[16]}]
set ring_scan_out  [get_ports {scan_out[16]}]

set_load  5 $fabric_outputs
set_load 10 $ring_outputs
set_load  5 [get_ports {scan_out[*]}]

# ============================================================================
# Core clock interfaces
# ============================================================================

# at_mean_arrival measures the tree, so the mode file sets its clocks, case
# analysis and driver before it reads this file.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Fabric
set_input_delay  {*}$core_outside -max 470 $fabric_inputs
set_input_delay  {*}$core_outside -min   0 $fabric_inputs
set_output_delay {*}$core_outside -max 470 $fabric_outputs
set_output_delay {*}$core_outside -min   0 $fabric_outputs

# ============================================================================
# Ring clock interfaces
# ============================================================================

set ring_outside [at_mean_arrival ring_clk]

# Ring
set_input_delay  {*}$ring_outside -max 2500 $ring_inputs
set_input_delay  {*}$ring_outside -min    0 $ring_inputs
set_output_delay {*}$ring_outside -max 2500 $ring_outputs
set_output_delay {*}$ring_outside -min    0 $ring_outputs

# Scan chain 16
set_input_delay  {*}$ring_outside -max 2500 $ring_scan_in
set_input_delay  {*}$ring_outside -min    0 $ring_scan_in
set_output_delay {*}$ring_outside -max 2500 $ring_scan_out
set_output_delay {*}$ring_outside -min    0 $ring_scan_out

# ============================================================================
# Resets
# ============================================================================

# rst_n clears the first flop of the core reset synchronizer at once, and
# the next two flops retime both edges. The pin follows no clock, so it is
# bounded like a crossing and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n does the same for the ring synchronizer, with the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ============================================================================
# Clock crossings
# ============================================================================

set synchronizer_inputs [get_pins {ring.*_sync.first_stage*/D}]

# Requests and acknowledgements
# Each is a level held until the far side answers, into a two-flop
# synchronizer. The first flop is bounded to one core period and has no
# hold check, because the two clocks are unrelated.
set_max_delay $core_period -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# Held settings, ring to core
# settings_data loads with the rising request and holds until the
# acknowledgement returns. The core loads col_blocks two or more core cycles
# after the request reaches its synchronizer, so a bound of one core period
# keeps the data ahead of it.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {ring.settings_data*}] -to [get_cells {ring.col_blocks*}]
set_false_path -hold -from [get_cells {ring.settings_data*}] -to [get_cells {ring.col_blocks*}]

# Held status, core to ring
# status_data loads with the rising request and holds until the
# acknowledgement returns. The ring loads status_ring two or more ring cycles
# later, so one core period is ample.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {ring.status_data*}] -to [get_cells {ring.status_ring*}]
set_false_path -hold -from [get_cells {ring.status_data*}] -to [get_cells {ring.status_ring*}]
