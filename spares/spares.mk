# ============================================================================
# spares.mk : the release 1.3 base with spare cells
# ============================================================================

# The base is the 1 GHz grade's netlist laid out again with spare clusters,
# in its own folder. The grade keeps its folder and its layout.
SPARES_HOME      = build/spares
SPARES_CFG       = signoff/$(TOP)_spares.toml
SPARES_LAYOUT_HOME = $(SPARES_HOME)/flow
SPARES_RESULTS   = $(SPARES_LAYOUT_HOME)/results/asap7/spmv_engine/base

# The layout's thread count, fixed so that runs repeat exactly
SPARES_THREADS   = 6

SPARES_LAYOUT = $(MAKE) --no-print-directory LAYOUT_HOME=$(SPARES_LAYOUT_HOME) LAYOUT_THREADS=$(SPARES_THREADS) \
  LAYOUT_NETLIST=$(GRADE_SYNTH_DIR)/$(TOP).v LAYOUT_CONFIG=spares/config.mk \
  LAYOUT_SDC=constraints/flow_1ghz.sdc \
  LAYOUT_EXTRA_SOURCES="constraints/flow.sdc grade/config.mk $(sort $(wildcard spares/*.tcl spares/*.py spares/*.txt))" \
  FLOORPLAN_ARGS="--die $(GRADE_DIE_NM)" $(GRADE_VARIABLES)

# Release 1.1's description with the grade's period and the base's layout
# settings
.PHONY: spares-sources
spares-sources: $(SPARES_HOME)/design.json

$(SPARES_HOME)/design.sha: $(ECO_HOME)/design.json FORCE
	$(call stamp,$(ECO_HOME)/design.json grade/design.py spares/spares.mk,$(GRADE_PERIOD_PS))

$(SPARES_HOME)/design.json: $(SPARES_HOME)/design.sha
	python3 grade/design.py --release $(ECO_HOME)/design.json --period-ps $(GRADE_PERIOD_PS) \
	  --config spares/config.mk --sdc constraints/flow_1ghz.sdc --out $@

SPARES_STAGES = floorplan place cts grt route finish
.PHONY: $(addprefix spares-,$(SPARES_STAGES)) spares-timing-report spares-def

$(addprefix spares-,$(SPARES_STAGES)): spares-%: $(GRADE_SYNTH_DIR)/$(TOP).v $(GRADE_SLVT_LIBS)
	$(SPARES_LAYOUT) $*

spares-timing-report:
	$(SPARES_LAYOUT) timing-report STAGE=$(STAGE)

spares-def: spares-finish
	VIEWS_STEP=def VIEWS_DB=$(SPARES_RESULTS)/6_final.odb VIEWS_DIR=$(SPARES_LAYOUT_HOME) \
	  $(OPENROAD_EXE) -no_init -exit -log $(SPARES_LAYOUT_HOME)/final_def.log scripts/write_views.tcl

# ----------------------------------------------------------------------------
# Views, checks and sign-off of the base
# ----------------------------------------------------------------------------

SPARES_VIEWS_DIR   = $(SPARES_HOME)/views
SPARES_CHECKS_HOME = $(SPARES_HOME)/checks

.PHONY: spares-views spares-update-views spares-checks spares-floorplan-check spares-ci signoff-spares

# The release's view steps, pointed at the base's database and the grade's
# synthesis; the abstract must equal release 1.1's pins
spares-views: spares-finish grade-synth
	$(MAKE) --no-print-directory views VIEWS_DIR=$(SPARES_VIEWS_DIR) \
	  FINAL_DB=$(abspath $(SPARES_RESULTS))/6_final.odb FINAL_GDS=$(SPARES_RESULTS)/6_final.gds \
	  VIEWS_STAGES=$(GRADE_SYNTH_DIR)/run/stages RTL_FILES="$(eco_files)" \
	  LIBS="$(GRADE_LIBS)" $(GRADE_VARIABLES)
	python3 scripts/compare_lef_pins.py views_eco/$(TOP).lef $(SPARES_VIEWS_DIR)/$(TOP).lef

spares-update-views:
	@mkdir -p views_spares
	cp $(addprefix $(SPARES_VIEWS_DIR)/,$(VIEWS_KEPT)) views_spares/

# Floorplan, chains and the spare plan on the routed layout
spares-floorplan-check: spares-def
	python3 scripts/check_floorplan.py --def $(SPARES_LAYOUT_HOME)/final.def \
	  --config flow/config.mk --outline $(SPARES_LAYOUT_HOME)/floorplan/outline.mk \
	  --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR) --spares spares/plan.txt

spares-checks: spares-finish eco-sources spares-floorplan-check
	$(MAKE) --no-print-directory checks CHECK_RESULTS=$(SPARES_RESULTS) CHECKS_HOME=$(SPARES_CHECKS_HOME) \
	  XCHECK_RTL_LIST=$(ECO_HOME)/src/tb/xcheck_rtl.f $(GRADE_VARIABLES)

spares-ci: spares-sources
	signoff run $(SPARES_CFG) --only lock,design --out $(SPARES_HOME)/ci

signoff-spares: spares-sources spares-finish spares-views spares-def spares-checks eco-def
	$(call signoff_slot,spares) signoff run $(SPARES_CFG) $(SIGNOFF_FLAGS)

# Pictures of the routed base, named after the run that made them
SPARES_RUN ?= S2

.PHONY: spares-unit-image
spares-unit-image: spares-def
	$(MAKE) --no-print-directory unit-image UNIT_VIEW=$(SPARES_LAYOUT_HOME)/final.def \
	  UNIT_IMAGE=doc/floorplan_spares.png UNIT_IMAGE_RUN=$(SPARES_RUN)

# Slack by unit and class, and leakage at SS and FF, on the routed base
.PHONY: spares-triage spares-leakage
spares-triage: spares-finish
	$(MAKE) --no-print-directory timing-triage CHECK_RESULTS=$(SPARES_RESULTS) \
	  CHECKS_HOME=$(SPARES_CHECKS_HOME) $(GRADE_VARIABLES)

spares-leakage: spares-finish
	$(MAKE) --no-print-directory grade-leakage LEAKAGE_RESULTS=$(SPARES_RESULTS) \
	  LEAKAGE_HOME=$(SPARES_CHECKS_HOME)/leakage
