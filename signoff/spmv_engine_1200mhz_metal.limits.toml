# Ucluelet-SpMV engine, metal revision of the 1,200 MHz grade: the grade's
# limits, with the core clock at 833 ps and the grade's power goal; the
# revision's own goals on cells and nets are set in its configuration
kind = "block"
kit = "asap7"
cells = 72000                  # twice the corrected estimate of about 36,000 placed at depth 8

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
period_ns = 0.833              # 1,200 MHz at SS, 0.63 V, 100 C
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

# Outline fixed at RTL freeze: 2:1, 53% starting utilization of the frozen
# netlist ((4,361 + 2,247 um2) / 0.53 = 12,468 um2 of core), 2.16 um margins,
# rows and M4 tracks rounded up: 162.27 x 84.24 um
[[goal]]
figure = "die_area_um2"
min = 13300.0
max = 13700.0

# Power on the bench's workload at TT, at the grade's clock. Release 1.4 takes
# 66.2 mW at 1,000 MHz; scaled to 1,200 MHz that is about 79.4 mW, and the
# goal allows about 6% more energy a cycle for the grade's faster cells.
[[goal]]
figure = "power_mw"
max = 84.0
