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
# Macros
# ============================================================================

# Register file, typical view only; the project's model has the LEF's pins
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
