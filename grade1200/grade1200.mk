# ============================================================================
# grade1200.mk : release 1.6, the 1,200 MHz grade of release 1.4
# ============================================================================

# Release 1.6 is release 1.4's function at an 833 ps core clock. Its RTL
# changes are patches in grade1200/, applied after release 1.4's to a copy
# under build/grade1200. It is synthesized and laid out as release 1.4 is, in
# release 1.1's outline, pins and pin order. The period is written once, in
# the modes of its sign-off configuration, and every figure that follows it
# is derived here or in the shared scripts.
G12_HOME    = build/grade1200
G12_CFG     = signoff/$(TOP)_1200mhz.toml
G12_PATCHES = $(LOWPOWER_PATCHES) $(G12_RTL_PATCHES)

# The queue patch (the specification, section 23.3) is held in reserve and
# taken only by naming it here
G12_RTL_PATCHES =

G12_PERIOD_PS := $(shell python3 grade/period.py $(G12_CFG))
G12_AIM_PS     = $(shell python3 -c 'print(round($(G12_PERIOD_PS) * $(GRADE_AIM_SHARE)))')
G12_VT         = $(GRADE_VT)
G12_VARIABLES  = CORE_PERIOD_PS=$(G12_PERIOD_PS) SYNTH_AIM_PS=$(G12_AIM_PS) SYNTH_VT='$(G12_VT)'

g12_files       = $$(python3 -c 'import json; print(" ".join(json.load(open("$(G12_HOME)/design.json"))["files"]))')
g12_bench_field = $$(python3 -c 'import json; print(" ".join(json.load(open("$(G12_HOME)/design.json"))["bench"]["$(1)"]))')

.PHONY: grade1200-sources grade1200-synth grade1200-bench grade1200-bench-depth3

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

grade1200-sources: $(G12_HOME)/design.json

$(G12_HOME)/sources.sha: FORCE
	$(call stamp,$(G12_PATCHES) $(ECO_COPIED) eco/sources.py grade/design.py grade1200/grade1200.mk,$(G12_PERIOD_PS))

$(G12_HOME)/design.json: $(G12_HOME)/sources.sha
	python3 eco/sources.py --out $(G12_HOME) $(G12_PATCHES)
	python3 grade/design.py --release $@ --period-ps $(G12_PERIOD_PS) \
	  --config grade1200/config.mk --sdc constraints/flow_lowpower.sdc --out $@ || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Synthesis at the grade's period
# ----------------------------------------------------------------------------

G12_SYNTH_DIR = $(G12_HOME)/synth

grade1200-synth: $(G12_SYNTH_DIR)/$(TOP).v

$(G12_SYNTH_DIR)/inputs.sha: $(G12_HOME)/design.json FORCE | $(GRADE_SYNTH_LIBS)
	$(call stamp,$(g12_files) $(FLOW_SDC) $(SHARED_SDC) $(SYNTH_SCRIPTS) $(GRADE_SYNTH_LIBS),$(RTL_DEFINES) $(G12_PERIOD_PS) $(G12_AIM_PS) $(G12_VT))

$(G12_SYNTH_DIR)/run/done: $(G12_SYNTH_DIR)/inputs.sha | $(GRADE_SYNTH_LIBS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(MAKE) --no-print-directory grade1200-synth-run G12_SYNTH_RUN=$(@D) $(G12_VARIABLES)
	@grep -h 'FLOW-040' $(@D)/synth.log
	touch $@

grade1200-synth-run:
	$(call synthesize,$(G12_SYNTH_RUN),$(RTL_DEFINES),$(g12_files)) || { tail -n 20 $(G12_SYNTH_RUN)/synth.log; exit 1; }

$(G12_SYNTH_DIR)/$(TOP).v: $(G12_SYNTH_DIR)/run/done
	$(call publish,$(G12_SYNTH_DIR)/run/$(TOP).v,$@)

# ----------------------------------------------------------------------------
# Equivalence with release 1.4
# ----------------------------------------------------------------------------

# The grade's patches only restructure logic, so its netlist is proved
# against release 1.4's RTL.
G12_EQUIV_HOME = $(G12_HOME)/equivalence

.PHONY: grade1200-equivalence grade1200-equivalence-run

grade1200-equivalence: $(G12_SYNTH_DIR)/$(TOP).v
	$(MAKE) --no-print-directory grade1200-equivalence-run RTL_FILES="$(lowpower_files)" \
	  G12_EQUIV_NETLIST=$< G12_EQUIV_STAGES=$(G12_SYNTH_DIR)/run/stages

grade1200-equivalence-run:
	$(call equivalence,$(G12_EQUIV_HOME),$(G12_EQUIV_NETLIST),$(G12_EQUIV_STAGES))

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

grade1200-bench: grade1200-sources
	signoff run $(G12_CFG) --only lock,design,bench --out $(G12_HOME)/ci

# Throughput at queue depth 3 at the grade's period, as for release 1.4
grade1200-bench-depth3: grade1200-sources
	$(MAKE) --no-print-directory lowpower-bench-depth3-run RTL_FILES="$(g12_files)" LOWPOWER_HOME=$(G12_HOME) \
	  BENCH_FILES="$(call g12_bench_field,files)" BENCH_INC="$(call g12_bench_field,inc)" \
	  SIM_CELLS="$(CLOCK_GATE_MODEL) -v $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" $(G12_VARIABLES)

# ----------------------------------------------------------------------------
# Layout, stage by stage, in the release's folder
# ----------------------------------------------------------------------------

G12_LAYOUT_HOME = $(G12_HOME)/flow
G12_RESULTS     = $(G12_LAYOUT_HOME)/results/asap7/spmv_engine/base

# The layout's thread count, fixed so that runs repeat exactly
G12_THREADS = 6

G12_LAYOUT = $(MAKE) --no-print-directory LAYOUT_HOME=$(G12_LAYOUT_HOME) LAYOUT_THREADS=$(G12_THREADS) \
  LAYOUT_NETLIST=$(G12_SYNTH_DIR)/$(TOP).v LAYOUT_CONFIG=grade1200/config.mk \
  LAYOUT_SDC=constraints/flow_lowpower.sdc \
  LAYOUT_EXTRA_SOURCES="constraints/flow.sdc constraints/flow_1ghz.sdc grade/config.mk spares/config.mk \
    lowpower/config.mk $(sort $(wildcard spares/*.tcl spares/*.py spares/*.txt lowpower/*.tcl lowpower/*.py grade1200/*.txt))" \
  FLOORPLAN_ARGS="--die $(GRADE_DIE_NM)" $(G12_VARIABLES)

G12_STAGES = floorplan place cts grt route finish
.PHONY: $(addprefix grade1200-,$(G12_STAGES)) grade1200-timing-report grade1200-def grade1200-placed-def

$(addprefix grade1200-,$(G12_STAGES)): grade1200-%: $(G12_SYNTH_DIR)/$(TOP).v $(GRADE_SLVT_LIBS)
	$(G12_LAYOUT) $*

grade1200-timing-report:
	$(G12_LAYOUT) timing-report STAGE=$(STAGE)

grade1200-placed-def:
	$(G12_LAYOUT) placed-def

grade1200-def: grade1200-finish
	VIEWS_STEP=def VIEWS_DB=$(G12_RESULTS)/6_final.odb VIEWS_DIR=$(G12_LAYOUT_HOME) \
	  $(OPENROAD_EXE) -no_init -exit -log $(G12_LAYOUT_HOME)/final_def.log scripts/write_views.tcl

# ----------------------------------------------------------------------------
# Views, checks and sign-off
# ----------------------------------------------------------------------------

G12_VIEWS_DIR   = $(G12_HOME)/views
G12_CHECKS_HOME = $(G12_HOME)/checks

.PHONY: grade1200-views grade1200-update-views grade1200-checks grade1200-floorplan-check grade1200-ci signoff-grade1200

# The release's view steps, pointed at release 1.6's database and synthesis;
# the abstract must equal release 1.1's pins
grade1200-views: grade1200-finish grade1200-synth
	$(MAKE) --no-print-directory views VIEWS_DIR=$(G12_VIEWS_DIR) \
	  FINAL_DB=$(abspath $(G12_RESULTS))/6_final.odb FINAL_GDS=$(G12_RESULTS)/6_final.gds \
	  VIEWS_STAGES=$(G12_SYNTH_DIR)/run/stages RTL_FILES="$(g12_files)" \
	  LIBS="$(GRADE_LIBS)" $(G12_VARIABLES)
	python3 scripts/compare_lef_pins.py views_eco/$(TOP).lef $(G12_VIEWS_DIR)/$(TOP).lef

grade1200-update-views:
	@mkdir -p views_1200mhz
	cp $(addprefix $(G12_VIEWS_DIR)/,$(VIEWS_KEPT)) views_1200mhz/

# Floorplan, chains, the spare plan and the longest scan link through a
# spare flop on the routed layout
grade1200-floorplan-check: grade1200-def
	python3 scripts/check_floorplan.py --def $(G12_LAYOUT_HOME)/final.def \
	  --config flow/config.mk --outline $(G12_LAYOUT_HOME)/floorplan/outline.mk \
	  --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR) --spares spares/plan.txt \
	  --spare-link-pitches 2 --revision-ties

grade1200-checks: grade1200-finish grade1200-sources grade1200-floorplan-check
	$(MAKE) --no-print-directory checks CHECK_RESULTS=$(G12_RESULTS) CHECKS_HOME=$(G12_CHECKS_HOME) \
	  XCHECK_RTL_LIST=$(G12_HOME)/src/tb/xcheck_rtl.f RTL_CELL_MODELS="$(LOWPOWER_CELL_MODELS)" \
	  $(G12_VARIABLES)

grade1200-ci: grade1200-sources
	signoff run $(G12_CFG) --only lock,design,bench --out $(G12_HOME)/ci

signoff-grade1200: grade1200-sources grade1200-finish grade1200-views grade1200-def grade1200-checks eco-def
	$(call signoff_slot,grade1200) signoff run $(G12_CFG) $(SIGNOFF_FLAGS)

# Memory clock arrival at SS and FF for every threshold of the gates and
# their buffers; the choice is copied to grade1200/clock_fixes.txt and
# applied on the next layout's routed database
.PHONY: grade1200-clock-search
grade1200-clock-search: grade1200-finish
	@mkdir -p $(G12_CHECKS_HOME)/clock
	@$(MAKE) --no-print-directory clock-search-run CHECK_RESULTS=$(G12_RESULTS) CHECKS_HOME=$(G12_CHECKS_HOME) \
	  $(G12_VARIABLES)
	python3 lowpower/clock_choice.py --ss $(G12_CHECKS_HOME)/clock/search_ss.log \
	  --ff $(G12_CHECKS_HOME)/clock/search_ff.log --out $(G12_CHECKS_HOME)/clock/clock_fixes.txt \
	  --search grade1200-clock-search

# Power by class of cell, against release 1.4's on the same workload
.PHONY: grade1200-power-split
grade1200-power-split:
	@mkdir -p $(G12_CHECKS_HOME)/power
	python3 scripts/power_split.py --run build/signoff/$(TOP)_1200mhz \
	  --out $(G12_CHECKS_HOME)/power/split_1200mhz.txt --csv $(G12_CHECKS_HOME)/power/split_1200mhz.csv

# Pictures of the routed release, named after the run that made them
G12_RUN ?= F1

.PHONY: grade1200-unit-image grade1200-triage grade1200-leakage
grade1200-unit-image: grade1200-def
	$(MAKE) --no-print-directory unit-image UNIT_VIEW=$(G12_LAYOUT_HOME)/final.def \
	  UNIT_IMAGE=doc/floorplan_1200mhz.png UNIT_IMAGE_RUN=$(G12_RUN)

# Slack by unit and class, and leakage at SS and FF
grade1200-triage: grade1200-finish
	$(MAKE) --no-print-directory timing-triage CHECK_RESULTS=$(G12_RESULTS) \
	  CHECKS_HOME=$(G12_CHECKS_HOME) $(G12_VARIABLES)

grade1200-leakage: grade1200-finish
	$(MAKE) --no-print-directory grade-leakage LEAKAGE_RESULTS=$(G12_RESULTS) \
	  LEAKAGE_HOME=$(G12_CHECKS_HOME)/leakage
