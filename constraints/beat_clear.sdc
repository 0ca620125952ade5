# ============================================================================
# beat_clear.sdc : release 1.7's clear bit, ring to core
# ============================================================================

# settings_clear loads with the rising request and holds until the
# acknowledgement returns, as settings_data does. The core clears
# BEAT_ERROR two or more core cycles after the request reaches its
# synchronizer, so the same bound of one core period applies, with no hold
# check between the unrelated clocks. In the layout the flop that release
# 1.6 named status_acknowledge holds the bit.
set clear_bit [get_cells {ring.status_acknowledge$*}]
set_max_delay $core_period -ignore_clock_latency -from $clear_bit -to [get_cells {entry.beat_error*}]
set_false_path -hold -from $clear_bit -to [get_cells {entry.beat_error*}]
