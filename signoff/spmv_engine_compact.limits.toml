# Ucluelet-SpMV engine, compact derivative: limits from the specification,
# with the outline and cell ceiling of the derivative at queue depth 3
kind = "block"
kit = "asap7"
cells = 64000                  # twice the estimate of about 32,000 placed at depth 3 with spares

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }   # each SRAM, an estimate

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Fabric ports, south edge
[[timing.port]]
name = "nz_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "x_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "y_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Ring ports, north edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Measured in the testbench
[[goal]]
figure = "bench_latency_cycles"
max = 13

[[goal]]
figure = "throughput_margin"   # 2.6 at six entries, 2.2 at three, linear between
value = "bench_products_per_cycle - (2.2 + 0.4 * (min(max(bench_queue_depth, 3), 6) - 3) / 3)"
min = 0.0

# Outline of the compact derivative: 2:1, 53% starting utilization of its own
# synthesis at queue depth 3 and 1,000 ps. Estimate: about 3,400 to 3,600 um2
# of cells and 2,247 um2 of macros give 10,700 to 10,950 um2 of core and
# about 11,650 to 11,950 um2 of die with the 2.16 um margins. The ceiling is
# a 10% area saving against release 1.1's 13,670 um2.
[[goal]]
figure = "die_area_um2"
min = 11000.0
max = 12300.0
