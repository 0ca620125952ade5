# ============================================================================
# tools.mk : tool names and their command lines
# ============================================================================

SYNTH_TOOL     := gatesyn
PNR_TOOL       := laypnr
SIM_TOOL       := poppy
EQUIV_TOOL     := eqcheck

SYNTH_THREADS  ?= 8
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 1800

# ============================================================================
# Synthesis
# ============================================================================

# $(call synthesize,OUT_DIR,DEFINES)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(LIB_DIR) $(FLOW_SDC) \
             $(SYNTH_THREADS) "$(2)" $(RTL_FILES) > $(1)/synth.log 2>&1

SYNTH_SCRIPTS   = tools/tools.mk tools/synth.tcl

# ============================================================================
# Layout
# ============================================================================

# The stock flow runs on laypnr in place of OpenROAD.
OPENROAD_EXE   := /usr/local/bin/$(PNR_TOOL)

# ============================================================================
# Equivalence
# ============================================================================

# $(call equivalence,WORK_DIR,NETLIST,STAGES)
equivalence = python3 tools/equiv_job.py --work $(1) --netlist $(2) \
              --stages $(3) --lib-dir $(LIB_DIR) --threads $(EQUIV_THREADS) \
              --wall $(EQUIV_WALL_S) $(addprefix --define ,$(RTL_DEFINES)) \
              $(RTL_FILES)

EQUIV_SCRIPTS   = tools/tools.mk tools/equiv_job.py

# ============================================================================
# Simulation
# ============================================================================

SIM_THREADS    ?= 4

# The kit's cell models give the clock gate that the RTL instantiates.
SIM_CELLS      = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call simulate,OUT_DIR,DEFINES,PLUSARGS)
simulate = $(SIM_TOOL) sim --threads $(SIM_THREADS) --timescale 1ns/1ps \
           $(addprefix +define+,$(2)) $(addprefix -I ,$(BENCH_INC)) -v $(SIM_CELLS) \
           --top $(BENCH_TOP) $(RTL_FILES) $(BENCH_FILES) $(3) > $(1)/sim.log 2>&1
