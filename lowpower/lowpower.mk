# ============================================================================
# lowpower.mk : release 1.4, the low-power base of the 1 GHz grade
# ============================================================================

# Release 1.4 is metal revision 1's function in RTL with the register files'
# port clocks gated. Its changes are patches in lowpower/, applied after
# release 1.1's and the metal revision's to a copy under build/lowpower, and
# it is synthesized and laid out as the 1.3 base is, spares included.
LOWPOWER_HOME    = build/lowpower
LOWPOWER_CFG     = signoff/$(TOP)_lowpower.toml
LOWPOWER_PATCHES = $(METAL_PATCHES) $(sort $(wildcard lowpower/*.patch))

lowpower_files       = $$(python3 -c 'import json; print(" ".join(json.load(open("$(LOWPOWER_HOME)/design.json"))["files"]))')
lowpower_bench_field = $$(python3 -c 'import json; print(" ".join(json.load(open("$(LOWPOWER_HOME)/design.json"))["bench"]["$(1)"]))')

.PHONY: lowpower-sources lowpower-synth lowpower-bench lowpower-bench-depth3 lowpower-bench-depth3-run

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

lowpower-sources: $(LOWPOWER_HOME)/design.json

$(LOWPOWER_HOME)/sources.sha: FORCE
	$(call stamp,$(LOWPOWER_PATCHES) $(ECO_COPIED) eco/sources.py grade/design.py lowpower/lowpower.mk,$(GRADE_PERIOD_PS))

$(LOWPOWER_HOME)/design.json: $(LOWPOWER_HOME)/sources.sha
	python3 eco/sources.py --out $(LOWPOWER_HOME) $(LOWPOWER_PATCHES)
	python3 grade/design.py --release $@ --period-ps $(GRADE_PERIOD_PS) \
	  --config lowpower/config.mk --sdc constraints/flow_lowpower.sdc --out $@ || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Synthesis at the grade's period
# ----------------------------------------------------------------------------

LOWPOWER_SYNTH_DIR = $(LOWPOWER_HOME)/synth

lowpower-synth: $(LOWPOWER_SYNTH_DIR)/$(TOP).v

$(LOWPOWER_SYNTH_DIR)/inputs.sha: $(LOWPOWER_HOME)/design.json FORCE | $(GRADE_SYNTH_LIBS)
	$(call stamp,$(lowpower_files) $(FLOW_SDC) $(SHARED_SDC) $(SYNTH_SCRIPTS) $(GRADE_SYNTH_LIBS),$(RTL_DEFINES) $(GRADE_PERIOD_PS) $(GRADE_AIM_PS) $(GRADE_VT))

$(LOWPOWER_SYNTH_DIR)/run/done: $(LOWPOWER_SYNTH_DIR)/inputs.sha | $(GRADE_SYNTH_LIBS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(MAKE) --no-print-directory lowpower-synth-run LOWPOWER_SYNTH_RUN=$(@D) $(GRADE_VARIABLES)
	@grep -h 'FLOW-040' $(@D)/synth.log
	touch $@

lowpower-synth-run:
	$(call synthesize,$(LOWPOWER_SYNTH_RUN),$(RTL_DEFINES),$(lowpower_files)) || { tail -n 20 $(LOWPOWER_SYNTH_RUN)/synth.log; exit 1; }

$(LOWPOWER_SYNTH_DIR)/$(TOP).v: $(LOWPOWER_SYNTH_DIR)/run/done
	$(call publish,$(LOWPOWER_SYNTH_DIR)/run/$(TOP).v,$@)

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

lowpower-bench: lowpower-sources
	signoff run $(LOWPOWER_CFG) --only lock,design,bench --out $(LOWPOWER_HOME)/ci

# Throughput at queue depth 3, at the grade's period
lowpower-bench-depth3: lowpower-sources
	$(MAKE) --no-print-directory lowpower-bench-depth3-run RTL_FILES="$(lowpower_files)" \
	  BENCH_FILES="$(call lowpower_bench_field,files)" BENCH_INC="$(call lowpower_bench_field,inc)" \
	  SIM_CELLS="$(CLOCK_GATE_MODEL) -v $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" $(GRADE_VARIABLES)

lowpower-bench-depth3-run:
	@mkdir -p $(LOWPOWER_HOME)/bench/depth3
	$(call simulate,$(LOWPOWER_HOME)/bench/depth3,SPMV_QUEUE_DEPTH=3,+test=workload +period_ns=$(CORE_PERIOD_NS) +cases=$(LOWPOWER_HOME)/src/tests/cases) \
	  || { tail -n 20 $(LOWPOWER_HOME)/bench/depth3/sim.log; exit 1; }
	@grep '^FIGURE' $(LOWPOWER_HOME)/bench/depth3/sim.log
	@tail -n 1 $(LOWPOWER_HOME)/bench/depth3/sim.log | grep -qx 'BENCH PASS'

# ----------------------------------------------------------------------------
# Layout, stage by stage, in the release's folder
# ----------------------------------------------------------------------------

LOWPOWER_LAYOUT_HOME = $(LOWPOWER_HOME)/flow
LOWPOWER_RESULTS     = $(LOWPOWER_LAYOUT_HOME)/results/asap7/spmv_engine/base

# The layout's thread count, fixed so that runs repeat exactly
LOWPOWER_THREADS = 6

LOWPOWER_LAYOUT = $(MAKE) --no-print-directory LAYOUT_HOME=$(LOWPOWER_LAYOUT_HOME) LAYOUT_THREADS=$(LOWPOWER_THREADS) \
  LAYOUT_NETLIST=$(LOWPOWER_SYNTH_DIR)/$(TOP).v LAYOUT_CONFIG=lowpower/config.mk \
  LAYOUT_SDC=constraints/flow_lowpower.sdc \
  LAYOUT_EXTRA_SOURCES="constraints/flow.sdc constraints/flow_1ghz.sdc grade/config.mk spares/config.mk \
    $(sort $(wildcard spares/*.tcl spares/*.py spares/*.txt lowpower/*.tcl lowpower/*.py lowpower/*.txt))" \
  FLOORPLAN_ARGS="--die $(GRADE_DIE_NM)" $(GRADE_VARIABLES)

LOWPOWER_STAGES = floorplan place cts grt route finish
.PHONY: $(addprefix lowpower-,$(LOWPOWER_STAGES)) lowpower-timing-report lowpower-def

$(addprefix lowpower-,$(LOWPOWER_STAGES)): lowpower-%: $(LOWPOWER_SYNTH_DIR)/$(TOP).v $(GRADE_SLVT_LIBS)
	$(LOWPOWER_LAYOUT) $*

lowpower-timing-report:
	$(LOWPOWER_LAYOUT) timing-report STAGE=$(STAGE)

lowpower-def: lowpower-finish
	VIEWS_STEP=def VIEWS_DB=$(LOWPOWER_RESULTS)/6_final.odb VIEWS_DIR=$(LOWPOWER_LAYOUT_HOME) \
	  $(OPENROAD_EXE) -no_init -exit -log $(LOWPOWER_LAYOUT_HOME)/final_def.log scripts/write_views.tcl

# ----------------------------------------------------------------------------
# Views, checks and sign-off
# ----------------------------------------------------------------------------

LOWPOWER_VIEWS_DIR   = $(LOWPOWER_HOME)/views
LOWPOWER_CHECKS_HOME = $(LOWPOWER_HOME)/checks

.PHONY: lowpower-views lowpower-update-views lowpower-checks lowpower-floorplan-check lowpower-ci signoff-lowpower

# The release's view steps, pointed at release 1.4's database and synthesis;
# the abstract must equal release 1.1's pins
lowpower-views: lowpower-finish lowpower-synth
	$(MAKE) --no-print-directory views VIEWS_DIR=$(LOWPOWER_VIEWS_DIR) \
	  FINAL_DB=$(abspath $(LOWPOWER_RESULTS))/6_final.odb FINAL_GDS=$(LOWPOWER_RESULTS)/6_final.gds \
	  VIEWS_STAGES=$(LOWPOWER_SYNTH_DIR)/run/stages RTL_FILES="$(lowpower_files)" \
	  LIBS="$(GRADE_LIBS)" $(GRADE_VARIABLES)
	python3 scripts/compare_lef_pins.py views_eco/$(TOP).lef $(LOWPOWER_VIEWS_DIR)/$(TOP).lef

lowpower-update-views:
	@mkdir -p views_lowpower
	cp $(addprefix $(LOWPOWER_VIEWS_DIR)/,$(VIEWS_KEPT)) views_lowpower/

# Floorplan, chains, the spare plan and the longest scan link through a
# spare flop on the routed layout
lowpower-floorplan-check: lowpower-def
	python3 scripts/check_floorplan.py --def $(LOWPOWER_LAYOUT_HOME)/final.def \
	  --config flow/config.mk --outline $(LOWPOWER_LAYOUT_HOME)/floorplan/outline.mk \
	  --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR) --spares spares/plan.txt \
	  --spare-link-pitches 2 --revision-ties

# The RTL instantiates tie cells beside the clock gates
LOWPOWER_CELL_MODELS = $(CLOCK_GATE_MODEL) $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

lowpower-checks: lowpower-finish lowpower-sources lowpower-floorplan-check
	$(MAKE) --no-print-directory checks CHECK_RESULTS=$(LOWPOWER_RESULTS) CHECKS_HOME=$(LOWPOWER_CHECKS_HOME) \
	  XCHECK_RTL_LIST=$(LOWPOWER_HOME)/src/tb/xcheck_rtl.f RTL_CELL_MODELS="$(LOWPOWER_CELL_MODELS)" \
	  $(GRADE_VARIABLES)

lowpower-ci: lowpower-sources
	signoff run $(LOWPOWER_CFG) --only lock,design,bench --out $(LOWPOWER_HOME)/ci

signoff-lowpower: lowpower-sources lowpower-finish lowpower-views lowpower-def lowpower-checks eco-def
	$(call signoff_slot,lowpower) signoff run $(LOWPOWER_CFG) $(SIGNOFF_FLAGS)

# Memory clock arrival at SS and FF for every threshold of the gates and
# their buffers, and the choice that lands each register file nearest the
# registers' window; the choice is copied to lowpower/clock_fixes.txt and
# applied on the next layout's routed database
.PHONY: lowpower-clock-search
lowpower-clock-search: lowpower-finish
	@mkdir -p $(LOWPOWER_CHECKS_HOME)/clock
	@$(MAKE) --no-print-directory clock-search-run CHECK_RESULTS=$(LOWPOWER_RESULTS) CHECKS_HOME=$(LOWPOWER_CHECKS_HOME) \
	  $(GRADE_VARIABLES)
	python3 lowpower/clock_choice.py --ss $(LOWPOWER_CHECKS_HOME)/clock/search_ss.log \
	  --ff $(LOWPOWER_CHECKS_HOME)/clock/search_ff.log --out $(LOWPOWER_CHECKS_HOME)/clock/clock_fixes.txt

.PHONY: clock-search-run
clock-search-run:
	@$(call timing_run,scripts/memory_clock_search.tcl,SS,$(CHECKS_HOME)/clock/search_ss.log,memory_clock_search: done at ss)
	@$(call timing_run,scripts/memory_clock_search.tcl,FF,$(CHECKS_HOME)/clock/search_ff.log,memory_clock_search: done at ff)

# Power of the release's and the grade's sign-off runs by class of cell, on
# the same workload
.PHONY: lowpower-power-split
lowpower-power-split:
	@mkdir -p $(LOWPOWER_CHECKS_HOME)/power
	python3 scripts/power_split.py --run build/signoff/$(TOP)_lowpower \
	  --out $(LOWPOWER_CHECKS_HOME)/power/split_lowpower.txt --csv $(LOWPOWER_CHECKS_HOME)/power/split_lowpower.csv
	python3 scripts/power_split.py --run build/signoff/$(TOP)_1ghz \
	  --out $(LOWPOWER_CHECKS_HOME)/power/split_1ghz.txt --csv $(LOWPOWER_CHECKS_HOME)/power/split_1ghz.csv

# Pictures of the routed release, named after the run that made them
LOWPOWER_RUN ?= P12

.PHONY: lowpower-unit-image lowpower-triage lowpower-leakage
lowpower-unit-image: lowpower-def
	$(MAKE) --no-print-directory unit-image UNIT_VIEW=$(LOWPOWER_LAYOUT_HOME)/final.def \
	  UNIT_IMAGE=doc/floorplan_lowpower.png UNIT_IMAGE_RUN=$(LOWPOWER_RUN)

# Slack by unit and class, and leakage at SS and FF
lowpower-triage: lowpower-finish
	$(MAKE) --no-print-directory timing-triage CHECK_RESULTS=$(LOWPOWER_RESULTS) \
	  CHECKS_HOME=$(LOWPOWER_CHECKS_HOME) $(GRADE_VARIABLES)

lowpower-leakage: lowpower-finish
	$(MAKE) --no-print-directory grade-leakage LEAKAGE_RESULTS=$(LOWPOWER_RESULTS) \
	  LEAKAGE_HOME=$(LOWPOWER_CHECKS_HOME)/leakage
