# ============================================================================
# spmv_engine.toml : sign-off configuration of the engine block
# ============================================================================

include = ["signoff/spmv_engine.limits.toml", "flow/power_sources.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/synth/spmv_engine.v"
def   = "build/flow/final.def"
gds   = "build/flow/results/asap7/spmv_engine/base/6_final.gds"

# ============================================================================
# Hand-off views
# ============================================================================

# The small text views in views/, rebuilt by make views ahead of the run
[[rebuilt]]
committed = "views/spmv_engine.lef"
built     = "build/views/spmv_engine.lef"

[[rebuilt]]
committed = "views/spmv_engine_*.lib"
built     = "build/views/spmv_engine_*.lib"

[[rebuilt]]
committed = "views/spmv_engine_*.sdc"
built     = "build/views/spmv_engine_*.sdc"

[[rebuilt]]
committed = "views/spmv_engine.pins"
built     = "build/views/spmv_engine.pins"

[[rebuilt]]
committed = "views/spmv_engine_arcs.txt"
built     = "build/views/spmv_engine_arcs.txt"

# ============================================================================
# Macros
# ============================================================================

# Register file, typical view only; the project's model has the LEF's pins
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# ============================================================================
# Clock-gate bench
# ============================================================================

# The main bench looks only at ports. This second bench of the same top binds
# a monitor to every clock-gate cell, which checks that each lane's and bank's
# gated clock stays still while its enable and scan_en are low and runs while
# either is high; its core_reset run raises scan_en at rest and in a stall.
[[extra_bench]]
top       = "spmv_tb"
files     = ["tb/models/fakeregfile_128x64.sv", "tb/bench_pkg.sv", "tb/handshake_monitor.sv",
             "tb/clock_gate_monitor.sv", "tb/spmv_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=core_reset +clock_gates"]

# ============================================================================
# x_ready bench
# ============================================================================

# x_ready against the state of the window buffers, edge by edge, while two
# windows load after the reset, while both are held, and while a third loads
# during the drain. The second run leaves random gaps in the x beats.
[[extra_bench]]
top       = "x_ready_tb"
files     = ["tb/models/fakeregfile_128x64.sv", "tests/x_ready/x_ready_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+x_gaps=0", "+x_gaps=40 +seed=2"]

# ============================================================================
# Modes
# ============================================================================

# The constraint files take the core clock period in ps from CORE_PERIOD_PS

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# Clocks and resets
[[timing.port]]
name   = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"

# Fabric and ring ports in shift keep their functional budgets
[[timing.port]]
name      = "nz_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "x_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "y_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan ports in the functional mode carry no data and take the fabric budget
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after placement; the RTL ties scan_out low and reads no scan_in"

# ============================================================================
# Structure
# ============================================================================

# Reserved bits 63 to 51 of each nonzero entry
[[allow]]
what   = "unread_input"
names  = [
  "nz_data[51]", "nz_data[52]", "nz_data[53]", "nz_data[54]", "nz_data[55]", "nz_data[56]", "nz_data[57]", "nz_data[58]", "nz_data[59]", "nz_data[60]", "nz_data[61]", "nz_data[62]", "nz_data[63]",
  "nz_data[115]", "nz_data[116]", "nz_data[117]", "nz_data[118]", "nz_data[119]", "nz_data[120]", "nz_data[121]", "nz_data[122]", "nz_data[123]", "nz_data[124]", "nz_data[125]", "nz_data[126]", "nz_data[127]",
  "nz_data[179]", "nz_data[180]", "nz_data[181]", "nz_data[182]", "nz_data[183]", "nz_data[184]", "nz_data[185]", "nz_data[186]", "nz_data[187]", "nz_data[188]", "nz_data[189]", "nz_data[190]", "nz_data[191]",
  "nz_data[243]", "nz_data[244]", "nz_data[245]", "nz_data[246]", "nz_data[247]", "nz_data[248]", "nz_data[249]", "nz_data[250]", "nz_data[251]", "nz_data[252]", "nz_data[253]", "nz_data[254]", "nz_data[255]"
]
reason = "bits 63 to 51 of each nonzero entry are reserved and carry no field, so no logic reads them"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["ring.settings_request", "ring.status_acknowledge"]
reason = "ring to core: request and acknowledgement levels into sync_2ff, held until answered"

[[crossing]]
scheme = "synchroniser"
from   = ["ring.settings_acknowledge", "ring.fetch", "ring.status_request"]
reason = "core to ring: acknowledgement, fetch and status request levels into sync_2ff, held until answered"

[[crossing]]
scheme = "qualified"
from   = ["ring.settings_data*"]
reason = "column-block count, held while the request is up; the core loads it on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from   = ["ring.status_data*"]
reason = "status word, held while the request is up; the ring loads it on the synchronized request's rising edge"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin clears the first of three flops in its domain; the last two retime assertion and release"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "the reset pins are held inactive while the chains shift"
