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

# The layout targets of flow/layout.mk, pointed at the grade
GRADE_LAYOUT = $(MAKE) --no-print-directory LAYOUT_HOME=$(GRADE_LAYOUT_HOME) \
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

grade-def: grade-finish
	VIEWS_STEP=def VIEWS_DB=$(GRADE_RESULTS)/6_final.odb VIEWS_DIR=$(GRADE_LAYOUT_HOME) \
	  $(OPENROAD_EXE) -no_init -exit -log $(GRADE_LAYOUT_HOME)/final_def.log scripts/write_views.tcl

# The release's view steps, pointed at the grade's database, RTL and period
grade-views: grade-finish grade-synth
	$(MAKE) --no-print-directory views VIEWS_DIR=$(GRADE_VIEWS_DIR) \
	  FINAL_DB=$(abspath $(GRADE_RESULTS))/6_final.odb FINAL_GDS=$(GRADE_RESULTS)/6_final.gds \
	  VIEWS_STAGES=$(GRADE_SYNTH_DIR)/run/stages RTL_FILES="$(eco_files)" \
	  LIBS="$(GRADE_LIBS)" $(GRADE_VARIABLES)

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

# Continuous integration: the lock and the design description
grade-ci: grade-sources
	signoff run $(GRADE_CFG) --only lock,design --out $(GRADE_HOME)/ci

signoff-grade: grade-finish grade-views grade-def grade-checks eco-def
	signoff run $(GRADE_CFG) $(SIGNOFF_FLAGS)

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
