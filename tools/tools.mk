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

# $(call synthesize,OUT_DIR,DEFINES[,SOURCES])
# A constraint line that the synthesis tool cannot run is only a warning
# there (SDC-002), so the log is searched for it and the step fails.
synthesize = CORE_PERIOD_PS=$(CORE_PERIOD_PS) SYNTH_AIM_PS=$(SYNTH_AIM_PS) SYNTH_VT='$(SYNTH_VT)' \
             $(SYNTH_TOOL) tools/synth.tcl $(1) $(LIB_DIR) $(FLOW_SDC) \
             $(SYNTH_THREADS) "$(2)" $(if $(3),$(3),$(RTL_FILES)) > $(1)/synth.log 2>&1 \
             && ! grep -H 'SDC-002' $(1)/synth.log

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
# Mutant equivalence
# ============================================================================

# Each patch under tests/mutants changes one unit of a copy of the RTL, and
# the unit is proved against the design's from its resets.
MUTANTS_HOME    ?= build/mutants

MUTANT_UNIT_queue_slot_older        = --top conflict_queue --parameter LOST_SLOT=6 \
                                      --clock clk --reset reset=1
MUTANT_UNIT_ring_status_acknowledge = --top ring_node --clock clk --clock ring_clk \
                                      --reset core_reset=1 --reset ring_reset=1

MUTANT_NAMES    := $(basename $(notdir $(wildcard tests/mutants/*.patch)))

.PHONY: mutant-equivalence
mutant-equivalence: $(foreach name,$(MUTANT_NAMES),$(MUTANTS_HOME)/$(name)/proved) | $(SYNTH_LIBS)

$(MUTANTS_HOME)/%/proved: tests/mutants/%.patch $(RTL_FILES) tools/mutant_equiv.py | $(SYNTH_LIBS)
	@test -n "$(MUTANT_UNIT_$*)" || { echo "mutant: $* names no unit in tools/tools.mk"; exit 1; }
	python3 -B tools/mutant_equiv.py --patch $< --work $(@D) $(MUTANT_UNIT_$*) \
	  --lib-dir $(LIB_DIR) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) \
	  $(addprefix --define ,$(RTL_DEFINES)) $(RTL_FILES)
	touch $@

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
