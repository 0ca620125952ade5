# ============================================================================
# compact.mk : release 1.5, the compact derivative at queue depth 3
# ============================================================================

# Release 1.5 is release 1.4 with a conflict queue of three entries. Its one
# change is a patch in compact/, applied after release 1.4's to a copy under
# build/compact. It is synthesized and laid out as release 1.4 is, in the
# outline that the floorplan script sizes from its own synthesis, with the
# fabric's pin order kept and the pin positions new.
COMPACT_HOME    = build/compact
COMPACT_CFG     = signoff/$(TOP)_compact.toml
COMPACT_PATCHES = $(LOWPOWER_PATCHES) $(sort $(wildcard compact/*.patch))

compact_files       = $$(python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_HOME)/design.json"))["files"]))')
compact_bench_field = $$(python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_HOME)/design.json"))["bench"]["$(1)"]))')

.PHONY: compact-sources compact-synth compact-bench

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

compact-sources: $(COMPACT_HOME)/design.json

$(COMPACT_HOME)/sources.sha: FORCE
	$(call stamp,$(COMPACT_PATCHES) $(ECO_COPIED) eco/sources.py grade/design.py compact/compact.mk,$(GRADE_PERIOD_PS))

$(COMPACT_HOME)/design.json: $(COMPACT_HOME)/sources.sha
	python3 eco/sources.py --out $(COMPACT_HOME) $(COMPACT_PATCHES)
	python3 grade/design.py --release $@ --period-ps $(GRADE_PERIOD_PS) \
	  --config compact/config.mk --sdc constraints/flow_lowpower.sdc --out $@ || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Synthesis at the grade's period
# ----------------------------------------------------------------------------

COMPACT_SYNTH_DIR = $(COMPACT_HOME)/synth

compact-synth: $(COMPACT_SYNTH_DIR)/$(TOP).v

$(COMPACT_SYNTH_DIR)/inputs.sha: $(COMPACT_HOME)/design.json FORCE | $(GRADE_SYNTH_LIBS)
	$(call stamp,$(compact_files) $(FLOW_SDC) $(SHARED_SDC) $(SYNTH_SCRIPTS) $(GRADE_SYNTH_LIBS),$(RTL_DEFINES) $(GRADE_PERIOD_PS) $(GRADE_AIM_PS) $(GRADE_VT))

$(COMPACT_SYNTH_DIR)/run/done: $(COMPACT_SYNTH_DIR)/inputs.sha | $(GRADE_SYNTH_LIBS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(MAKE) --no-print-directory compact-synth-run COMPACT_SYNTH_RUN=$(@D) $(GRADE_VARIABLES)
	@grep -h 'FLOW-040' $(@D)/synth.log
	touch $@

compact-synth-run:
	$(call synthesize,$(COMPACT_SYNTH_RUN),$(RTL_DEFINES),$(compact_files)) || { tail -n 20 $(COMPACT_SYNTH_RUN)/synth.log; exit 1; }

$(COMPACT_SYNTH_DIR)/$(TOP).v: $(COMPACT_SYNTH_DIR)/run/done
	$(call publish,$(COMPACT_SYNTH_DIR)/run/$(TOP).v,$@)

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

compact-bench: compact-sources
	signoff run $(COMPACT_CFG) --only lock,design,bench --out $(COMPACT_HOME)/ci

# Throughput at queue depth 3 on the workload, as the bench runs it at sign-off
compact-bench-workload: compact-sources
	$(MAKE) --no-print-directory lowpower-bench-depth3-run RTL_FILES="$(compact_files)" LOWPOWER_HOME=$(COMPACT_HOME) \
	  BENCH_FILES="$(call compact_bench_field,files)" BENCH_INC="$(call compact_bench_field,inc)" \
	  SIM_CELLS="$(CLOCK_GATE_MODEL) -v $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" $(GRADE_VARIABLES)

# ----------------------------------------------------------------------------
# Layout, stage by stage, in the release's folder
# ----------------------------------------------------------------------------

COMPACT_LAYOUT_HOME = $(COMPACT_HOME)/flow
COMPACT_RESULTS     = $(COMPACT_LAYOUT_HOME)/results/asap7/spmv_engine/base

# The layout's thread count, fixed so that runs repeat exactly
COMPACT_THREADS = 6

# No --die: the floorplan script sizes the outline from this synthesis, and
# no --pin-order, since the order written is release 1.1's
COMPACT_LAYOUT = $(MAKE) --no-print-directory LAYOUT_HOME=$(COMPACT_LAYOUT_HOME) LAYOUT_THREADS=$(COMPACT_THREADS) \
  LAYOUT_NETLIST=$(COMPACT_SYNTH_DIR)/$(TOP).v LAYOUT_CONFIG=compact/config.mk \
  LAYOUT_SDC=constraints/flow_lowpower.sdc \
  LAYOUT_EXTRA_SOURCES="constraints/flow.sdc constraints/flow_1ghz.sdc grade/config.mk grade/grade.mk spares/config.mk \
    lowpower/config.mk $(sort $(wildcard spares/*.tcl spares/*.py spares/*.txt lowpower/*.tcl lowpower/*.py compact/*.txt))" \
  FLOORPLAN_ARGS= SPARE_PLAN_DIE_NM="$(GRADE_DIE_NM)" $(GRADE_VARIABLES)

COMPACT_STAGES = floorplan place cts grt route finish
.PHONY: $(addprefix compact-,$(COMPACT_STAGES)) compact-timing-report compact-def compact-placed-def

$(addprefix compact-,$(COMPACT_STAGES)): compact-%: $(COMPACT_SYNTH_DIR)/$(TOP).v $(GRADE_SLVT_LIBS)
	$(COMPACT_LAYOUT) $*

compact-timing-report:
	$(COMPACT_LAYOUT) timing-report STAGE=$(STAGE)

compact-placed-def:
	$(COMPACT_LAYOUT) placed-def

compact-def: compact-finish
	VIEWS_STEP=def VIEWS_DB=$(COMPACT_RESULTS)/6_final.odb VIEWS_DIR=$(COMPACT_LAYOUT_HOME) \
	  $(OPENROAD_EXE) -no_init -exit -log $(COMPACT_LAYOUT_HOME)/final_def.log scripts/write_views.tcl

# Bump feed points of the new outline, for sign-off's drop analysis
.PHONY: compact-power-sources
compact-power-sources: compact-floorplan
	$(COMPACT_LAYOUT) power-sources POWER_SOURCES_FILE=compact/power_sources.toml

# ----------------------------------------------------------------------------
# Views, checks and sign-off
# ----------------------------------------------------------------------------

COMPACT_VIEWS_DIR   = $(COMPACT_HOME)/views
COMPACT_CHECKS_HOME = $(COMPACT_HOME)/checks

.PHONY: compact-views compact-update-views compact-checks compact-floorplan-check compact-ci signoff-compact

# The release's view steps, pointed at release 1.5's database and synthesis;
# the abstract's pins must come in release 1.1's order on each edge
compact-views: compact-finish compact-synth
	$(MAKE) --no-print-directory views VIEWS_DIR=$(COMPACT_VIEWS_DIR) \
	  FINAL_DB=$(abspath $(COMPACT_RESULTS))/6_final.odb FINAL_GDS=$(COMPACT_RESULTS)/6_final.gds \
	  VIEWS_STAGES=$(COMPACT_SYNTH_DIR)/run/stages RTL_FILES="$(compact_files)" \
	  LIBS="$(GRADE_LIBS)" $(GRADE_VARIABLES)
	python3 scripts/compare_lef_pins.py --order-only views_eco/$(TOP).lef $(COMPACT_VIEWS_DIR)/$(TOP).lef

compact-update-views:
	@mkdir -p views_compact
	cp $(addprefix $(COMPACT_VIEWS_DIR)/,$(VIEWS_KEPT)) views_compact/

# Floorplan, chains, the spare plan at its density on this die, the outline
# against the rule applied to this synthesis, and the longest scan link
# through a spare flop
compact-floorplan-check: compact-def
	python3 scripts/check_floorplan.py --def $(COMPACT_LAYOUT_HOME)/final.def \
	  --config flow/config.mk --outline $(COMPACT_LAYOUT_HOME)/floorplan/outline.mk \
	  --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR) --spares spares/plan.txt \
	  --spare-plan-die $(GRADE_DIE_NM) --spare-link-pitches 2 --revision-ties \
	  --synthesis $(COMPACT_SYNTH_DIR)/$(TOP).v

compact-checks: compact-finish compact-sources compact-floorplan-check
	$(MAKE) --no-print-directory checks CHECK_RESULTS=$(COMPACT_RESULTS) CHECKS_HOME=$(COMPACT_CHECKS_HOME) \
	  XCHECK_RTL_LIST=$(COMPACT_HOME)/src/tb/xcheck_rtl.f RTL_CELL_MODELS="$(LOWPOWER_CELL_MODELS)" \
	  $(GRADE_VARIABLES)

compact-ci: compact-sources
	signoff run $(COMPACT_CFG) --only lock,design,bench --out $(COMPACT_HOME)/ci

signoff-compact: compact-sources compact-finish compact-views compact-def compact-checks eco-def
	$(call signoff_slot,compact) signoff run $(COMPACT_CFG) $(SIGNOFF_FLAGS)

# Memory clock arrival at SS and FF for every threshold of the gates and
# their buffers; the choice is copied to compact/clock_fixes.txt and applied
# on the next layout's routed database
.PHONY: compact-clock-search
compact-clock-search: compact-finish
	@mkdir -p $(COMPACT_CHECKS_HOME)/clock
	@$(MAKE) --no-print-directory clock-search-run CHECK_RESULTS=$(COMPACT_RESULTS) CHECKS_HOME=$(COMPACT_CHECKS_HOME) \
	  $(GRADE_VARIABLES)
	python3 lowpower/clock_choice.py --ss $(COMPACT_CHECKS_HOME)/clock/search_ss.log \
	  --ff $(COMPACT_CHECKS_HOME)/clock/search_ff.log --out $(COMPACT_CHECKS_HOME)/clock/clock_fixes.txt \
	  --search compact-clock-search

# Power by class of cell, against release 1.4's on the same workload
.PHONY: compact-power-split
compact-power-split:
	@mkdir -p $(COMPACT_CHECKS_HOME)/power
	python3 scripts/power_split.py --run build/signoff/$(TOP)_compact \
	  --out $(COMPACT_CHECKS_HOME)/power/split_compact.txt --csv $(COMPACT_CHECKS_HOME)/power/split_compact.csv

# Pictures of the routed release, named after the run that made them
COMPACT_RUN ?= C1

.PHONY: compact-unit-image compact-triage compact-leakage
compact-unit-image: compact-def
	$(MAKE) --no-print-directory unit-image UNIT_VIEW=$(COMPACT_LAYOUT_HOME)/final.def \
	  UNIT_IMAGE=doc/floorplan_compact.png UNIT_IMAGE_RUN=$(COMPACT_RUN)

# Slack by unit and class, and leakage at SS and FF
compact-triage: compact-finish
	$(MAKE) --no-print-directory timing-triage CHECK_RESULTS=$(COMPACT_RESULTS) \
	  CHECKS_HOME=$(COMPACT_CHECKS_HOME) $(GRADE_VARIABLES)

compact-leakage: compact-finish
	$(MAKE) --no-print-directory grade-leakage LEAKAGE_RESULTS=$(COMPACT_RESULTS) \
	  LEAKAGE_HOME=$(COMPACT_CHECKS_HOME)/leakage
