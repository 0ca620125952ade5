# ============================================================================
# grade.mk : the 1 GHz speed grade of release 1.1
# ============================================================================

# The grade is a third layout of release 1.1's function: the ECO's patched
# copy of the sources, synthesized and laid out anew at a shorter period in
# release 1.1's outline and pins. Releases 1.0 and 1.1 keep their folders.
GRADE_HOME      = build/grade
GRADE_CFG       = signoff/$(TOP)_1ghz.toml

# The core period in ps is written once, in the modes of the grade's sign-off
# configuration. Every figure that follows it is derived here.
GRADE_PERIOD_PS := $(shell python3 grade/period.py $(GRADE_CFG))
GRADE_PERIOD_NS  = $(shell python3 -c 'print($(GRADE_PERIOD_PS) / 1000)')

# Synthesis aim between core registers, as a share of the period
GRADE_AIM_SHARE  = 0.72
GRADE_AIM_PS     = $(shell python3 -c 'print(round($(GRADE_PERIOD_PS) * $(GRADE_AIM_SHARE)))')

# Thresholds read by synthesis, the first giving the registers
GRADE_VT         = LVT RVT

# Release 1.1's die in nm, kept with its pins and pin order
GRADE_DIE_NM     = 162270 84240

GRADE_SLVT_LIBS  = $(sort $(patsubst %.gz,%,$(addprefix $(LIB_DIR)/,$(notdir \
                     $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_[SF][SF]_nldm_2*.lib*)))))
GRADE_LIBS       = $(LIBS) $(GRADE_SLVT_LIBS)

# Passed to every step of the grade
GRADE_VARIABLES  = CORE_PERIOD_PS=$(GRADE_PERIOD_PS) SYNTH_AIM_PS=$(GRADE_AIM_PS) \
                   SYNTH_VT='$(GRADE_VT)'

.PHONY: grade-sources grade-synth grade-libs

grade-libs: $(GRADE_SLVT_LIBS)

# ----------------------------------------------------------------------------
# Sources: release 1.1's, with the grade's period in the description
# ----------------------------------------------------------------------------

grade-sources: $(GRADE_HOME)/design.json

$(GRADE_HOME)/design.sha: $(ECO_HOME)/design.json FORCE
	$(call stamp,$(ECO_HOME)/design.json grade/design.py grade/grade.mk,$(GRADE_PERIOD_PS))

$(GRADE_HOME)/design.json: $(GRADE_HOME)/design.sha
	python3 grade/design.py --release $(ECO_HOME)/design.json --period-ps $(GRADE_PERIOD_PS) \
	  --config grade/config.mk --sdc constraints/flow_1ghz.sdc --out $@

# ----------------------------------------------------------------------------
# Synthesis at the grade's period
# ----------------------------------------------------------------------------

GRADE_SYNTH_DIR = $(GRADE_HOME)/synth
GRADE_SYNTH_LIBS = $(SYNTH_LIBS) $(foreach lib,$(GRADE_SLVT_LIBS),$(if $(findstring _SS_nldm,$(lib)),$(lib)))

grade-synth: $(GRADE_SYNTH_DIR)/$(TOP).v

$(GRADE_SYNTH_DIR)/inputs.sha: $(ECO_HOME)/design.json FORCE | $(GRADE_SYNTH_LIBS)
	$(call stamp,$(eco_files) $(FLOW_SDC) $(SHARED_SDC) $(SYNTH_SCRIPTS) $(GRADE_SYNTH_LIBS),$(RTL_DEFINES) $(GRADE_PERIOD_PS) $(GRADE_AIM_PS) $(GRADE_VT))

$(GRADE_SYNTH_DIR)/run/done: $(GRADE_SYNTH_DIR)/inputs.sha | $(GRADE_SYNTH_LIBS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(MAKE) --no-print-directory grade-synth-run GRADE_SYNTH_RUN=$(@D) $(GRADE_VARIABLES)
	@grep -h 'FLOW-040' $(@D)/synth.log
	touch $@

grade-synth-run:
	$(call synthesize,$(GRADE_SYNTH_RUN),$(RTL_DEFINES),$(eco_files)) || { tail -n 20 $(GRADE_SYNTH_RUN)/synth.log; exit 1; }

$(GRADE_SYNTH_DIR)/$(TOP).v: $(GRADE_SYNTH_DIR)/run/done
	$(call publish,$(GRADE_SYNTH_DIR)/run/$(TOP).v,$@)

# ----------------------------------------------------------------------------
# Layout, stage by stage, in the grade's folder
# ----------------------------------------------------------------------------

GRADE_LAYOUT_HOME = $(GRADE_HOME)/flow
GRADE_RESULTS     = $(GRADE_LAYOUT_HOME)/results/asap7/spmv_engine/base

# The layout's thread count, at which G1 was built. Runs repeat exactly
# only at a fixed count.
GRADE_THREADS = 6

# The layout targets of flow/layout.mk, pointed at the grade
GRADE_LAYOUT = $(MAKE) --no-print-directory LAYOUT_HOME=$(GRADE_LAYOUT_HOME) LAYOUT_THREADS=$(GRADE_THREADS) \
  LAYOUT_NETLIST=$(GRADE_SYNTH_DIR)/$(TOP).v LAYOUT_CONFIG=grade/config.mk \
  LAYOUT_SDC=constraints/flow_1ghz.sdc \
  LAYOUT_EXTRA_SOURCES="constraints/flow.sdc $(sort $(wildcard grade/*.tcl))" \
  FLOORPLAN_ARGS="--die $(GRADE_DIE_NM)" $(GRADE_VARIABLES)

GRADE_STAGES = floorplan place cts grt route finish
.PHONY: $(addprefix grade-,$(GRADE_STAGES)) grade-timing-report grade-placed-def

$(addprefix grade-,$(GRADE_STAGES)): grade-%: $(GRADE_SYNTH_DIR)/$(TOP).v $(GRADE_SLVT_LIBS)
	$(GRADE_LAYOUT) $*

# Slack and worst paths of one saved stage, as make grade-timing-report STAGE=3_place
grade-timing-report:
	$(GRADE_LAYOUT) timing-report STAGE=$(STAGE)

grade-placed-def:
	$(GRADE_LAYOUT) placed-def

# ----------------------------------------------------------------------------
# Views, checks and sign-off of the grade
# ----------------------------------------------------------------------------

GRADE_VIEWS_DIR   = $(GRADE_HOME)/views
GRADE_CHECKS_HOME = $(GRADE_HOME)/checks

.PHONY: grade-def grade-views grade-update-views grade-checks grade-triage grade-ci signoff-grade
.PHONY: grade-unit-image grade-layout-image

# Pictures of the routed grade, named after the run that made them
GRADE_RUN ?= G1

grade-unit-image:
	$(MAKE) --no-print-directory unit-image UNIT_VIEW=$(GRADE_RESULTS)/6_final.def \
	  UNIT_IMAGE=doc/floorplan_1ghz.png UNIT_IMAGE_RUN=$(GRADE_RUN) \
	  UNIT_IMAGE_ARGS="--vt-table $(GRADE_CHECKS_HOME)/vt_by_unit.txt"

# The layout targets' own picture step, with every setting of the grade, so
# that the routed database it asks for is the grade's
grade-layout-image: grade-def
	$(GRADE_LAYOUT) layout-image LAYOUT_VIEW=$(GRADE_LAYOUT_HOME)/final.def LAYOUT_IMAGE=doc/layout_1ghz.png

grade-def: grade-finish
	VIEWS_STEP=def VIEWS_DB=$(GRADE_RESULTS)/6_final.odb VIEWS_DIR=$(GRADE_LAYOUT_HOME) \
	  $(OPENROAD_EXE) -no_init -exit -log $(GRADE_LAYOUT_HOME)/final_def.log scripts/write_views.tcl

# The release's view steps, pointed at the grade's database, RTL and period
grade-views: grade-finish grade-synth
	$(MAKE) --no-print-directory views VIEWS_DIR=$(GRADE_VIEWS_DIR) \
	  FINAL_DB=$(abspath $(GRADE_RESULTS))/6_final.odb FINAL_GDS=$(GRADE_RESULTS)/6_final.gds \
	  VIEWS_STAGES=$(GRADE_SYNTH_DIR)/run/stages RTL_FILES="$(eco_files)" \
	  LIBS="$(GRADE_LIBS)" $(GRADE_VARIABLES)
	python3 scripts/compare_lef_pins.py views_eco/$(TOP).lef $(GRADE_VIEWS_DIR)/$(TOP).lef

grade-update-views:
	@mkdir -p views_1ghz
	cp $(addprefix $(GRADE_VIEWS_DIR)/,$(VIEWS_KEPT)) views_1ghz/

grade-checks: grade-finish eco-sources grade-period-search
	$(MAKE) --no-print-directory checks CHECK_RESULTS=$(GRADE_RESULTS) CHECKS_HOME=$(GRADE_CHECKS_HOME) \
	  XCHECK_RTL_LIST=$(ECO_HOME)/src/tb/xcheck_rtl.f $(GRADE_VARIABLES)

# Setup at SS and hold at FF by unit and path class, on the routed grade
grade-triage: grade-finish
	$(MAKE) --no-print-directory timing-triage CHECK_RESULTS=$(GRADE_RESULTS) \
	  CHECKS_HOME=$(GRADE_CHECKS_HOME) $(GRADE_VARIABLES)

# The same table for a saved stage, with the wires that stage has, as
# make grade-stage-triage STAGE=3_place (or 4_cts, 5_1_grt)
STAGE_PARASITICS_3_place = placement
STAGE_PARASITICS_4_cts   = placement
STAGE_PARASITICS_5_1_grt = global_route
STAGE_TREE_3_place       = 0
STAGE_TREE_4_cts         = 1
STAGE_TREE_5_1_grt       = 1

.PHONY: grade-stage-triage
grade-stage-triage:
	@test -n "$(STAGE_PARASITICS_$(STAGE))" || { echo "grade-stage-triage: no wires known for STAGE=$(STAGE)"; exit 1; }
	$(MAKE) --no-print-directory timing-triage TIMING_DATABASE=$(GRADE_RESULTS)/$(STAGE).odb \
	  TRIAGE_SPEF_SS=$(STAGE_PARASITICS_$(STAGE)) TRIAGE_SPEF_FF=$(STAGE_PARASITICS_$(STAGE)) \
	  TIMING_TREE=$(STAGE_TREE_$(STAGE)) CHECKS_HOME=$(GRADE_CHECKS_HOME)/$(STAGE) $(GRADE_VARIABLES)

# Continuous integration: the lock and the design description
grade-ci: grade-sources
	signoff run $(GRADE_CFG) --only lock,design --out $(GRADE_HOME)/ci

signoff-grade: grade-sources grade-finish grade-views grade-def grade-checks eco-def
	$(call signoff_slot,grade) signoff run $(GRADE_CFG) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# The release period left on the grade's path
# ----------------------------------------------------------------------------

# Every input that the grade's synthesis, layout, views, checks and sign-off
# read, searched for the period of releases 1.0 and 1.1, taken from release
# 1.1's sign-off configuration
RELEASE_PERIOD_PS := $(shell python3 grade/period.py signoff/$(TOP)_eco.toml)
GRADE_PATH_FILES  = Makefile eco/eco.mk grade/grade.mk grade/config.mk grade/design.py grade/period.py \
                    flow/layout.mk flow/config.mk $(wildcard flow/*.tcl flow/*.py) \
                    $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk tools/checks.mk tools/layout.mk \
                    tools/place_settings.tcl $(wildcard scripts/*.tcl scripts/*.py) \
                    tests/reset_release/reset_release_tb.sv tests/reset_release/reset_release_timing.tcl \
                    $(GRADE_CFG) signoff/$(TOP).limits.toml flow/power_sources.toml \
                    $(GRADE_HOME)/design.json $(sort $(wildcard $(ECO_HOME)/src/rtl/*.sv $(ECO_HOME)/src/tb/*.sv \
                    $(ECO_HOME)/src/tb/*.svh $(ECO_HOME)/src/tb/*.f $(ECO_HOME)/src/tb/models/*.sv))

.PHONY: grade-period-search
grade-period-search: grade-sources
	python3 scripts/period_search.py --period-ps $(RELEASE_PERIOD_PS) \
	  --allow "Makefile=the default of CORE_PERIOD_PS for releases 1.0 and 1.1; every grade target sets the grade's period" \
	  --allow "signoff/$(TOP).limits.toml=the locked limits give the release period as the longest core period; the grade's goal on period_ns tightens it" \
	  --allow "$(ECO_HOME)/src/tb/spmv_tb.sv=the locked bench's default period; every grade run gives +period_ns" \
	  --allow "$(ECO_HOME)/src/tb/xcheck_tb.sv=the locked X-check bench's fixed period; its runs are zero-delay and do not depend on it" \
	  $(GRADE_PATH_FILES)

# ----------------------------------------------------------------------------
# Leakage at SS and FF
# ----------------------------------------------------------------------------

# Sign-off gives power at TT; the record also needs the leakage at the other
# corners, on the flow's extraction
LEAKAGE_RESULTS ?= $(GRADE_RESULTS)
LEAKAGE_HOME    ?= $(GRADE_CHECKS_HOME)/leakage

.PHONY: grade-leakage
grade-leakage:
	@mkdir -p $(LEAKAGE_HOME)
	@for corner in SS FF; do \
	  $(MAKE) --no-print-directory leakage-run CHECK_RESULTS=$(LEAKAGE_RESULTS) LEAKAGE_CORNER=$$corner \
	    LEAKAGE_HOME=$(LEAKAGE_HOME) $(GRADE_VARIABLES) || exit 1; \
	done

leakage-run:
	@rm -f $(LEAKAGE_HOME)/power_$(LEAKAGE_CORNER).rpt
	@LEAKAGE_REPORT=$(LEAKAGE_HOME)/power_$(LEAKAGE_CORNER).rpt \
	  $(call timing_run,scripts/leakage_report.tcl,$(LEAKAGE_CORNER),$(LEAKAGE_HOME)/leakage_$(LEAKAGE_CORNER).log,leakage_report: done)

# ----------------------------------------------------------------------------
# Throughput at queue depth 3, at the grade's period
# ----------------------------------------------------------------------------

.PHONY: grade-bench-depth3 grade-bench-depth3-run
grade-bench-depth3: eco-sources
	$(MAKE) --no-print-directory grade-bench-depth3-run RTL_FILES="$(eco_files)" \
	  BENCH_FILES="$(call eco_bench_field,files)" BENCH_INC="$(call eco_bench_field,inc)" \
	  $(GRADE_VARIABLES)

grade-bench-depth3-run:
	@mkdir -p $(GRADE_HOME)/bench/depth3
	$(call simulate,$(GRADE_HOME)/bench/depth3,SPMV_QUEUE_DEPTH=3,+test=workload +period_ns=$(CORE_PERIOD_NS) +cases=$(ECO_HOME)/src/tests/cases) \
	  || { tail -n 20 $(GRADE_HOME)/bench/depth3/sim.log; exit 1; }
	@grep '^FIGURE' $(GRADE_HOME)/bench/depth3/sim.log
	@tail -n 1 $(GRADE_HOME)/bench/depth3/sim.log | grep -qx 'BENCH PASS'
