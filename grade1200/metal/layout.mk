# ============================================================================
# layout.mk : release 1.7 patch on release 1.6's routed database
# ============================================================================

G12M_LAYOUT_HOME = $(G12M_HOME)/flow
G12M_RESULTS     = $(G12M_LAYOUT_HOME)/results/asap7/spmv_engine/base
G12M_ANCHORS     = $(G12M_LAYOUT_HOME)/anchors.tcl
G12M_START_FILES = $(G12_RESULTS)/6_final.odb $(G12_RESULTS)/6_final.v $(G12_RESULTS)/scan_chains.txt

# The stock flow, working in the revision's folder on release 1.6's
# floorplan, one job at a time as in the layout targets
G12M_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath grade1200/config.mk) \
  WORK_HOME=$(abspath $(G12M_LAYOUT_HOME)) \
  FLOORPLAN_DIR=$(abspath $(G12_LAYOUT_HOME)/floorplan) \
  LAYOUT_NETLIST=$(abspath $(G12_SYNTH_DIR)/$(TOP).v) \
  LAYOUT_SDC=$(abspath constraints/flow_lowpower.sdc) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(G12_THREADS) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(G12_VARIABLES)

.PHONY: grade1200-metal-anchors grade1200-metal-layout grade1200-metal-def

# ----------------------------------------------------------------------------
# Anchors, and the patch simulated against the revision's synthesis
# ----------------------------------------------------------------------------

grade1200-metal-anchors: $(G12M_ANCHORS)

$(G12M_ANCHORS): $(G12M_SYNTH_DIR)/$(TOP).v $(G12_RESULTS)/6_final.v grade1200/metal/patch.txt \
                 grade1200/metal/map_revision.py eco/metal/map_patch.py eco/patch_netlist.py | $(GRADE_SYNTH_LIBS)
	@mkdir -p $(@D)
	python3 grade1200/metal/map_revision.py --patch grade1200/metal/patch.txt --base $(G12_RESULTS)/6_final.v \
	  --new $(G12M_SYNTH_DIR)/$(TOP).v $(addprefix --lib ,$(GRADE_SYNTH_LIBS)) \
	  --sparse 'ring_in_frame\[(3[4-9]|4[0-5])\]' --tcl $@.new --report $(G12M_LAYOUT_HOME)/anchors.txt
	$(call publish,$@.new,$@)

# ----------------------------------------------------------------------------
# The metal step
# ----------------------------------------------------------------------------

$(G12M_LAYOUT_HOME)/inputs.sha: $(G12M_ANCHORS) $(G12M_START_FILES) FORCE
	$(call stamp,$(G12M_ANCHORS) grade1200/metal/patch.txt $(G12M_START_FILES) grade1200/metal/layout.tcl eco/metal/route.tcl eco/metal/splice.tcl grade1200/config.mk lowpower/config.mk spares/config.mk grade/config.mk flow/config.mk constraints/flow_lowpower.sdc constraints/flow.sdc constraints/common.sdc,$(LAYOUT_DONT_USE) $(G12_PERIOD_PS))

G12M_STEP_FILES = METAL_SINGLE_TAP=1 METAL_REPORT=$(abspath $(G12M_LAYOUT_HOME)/metal_report.txt) \
  METAL_NETS=$(abspath $(G12M_LAYOUT_HOME)/changed_nets.txt) \
  METAL_CELLS=$(abspath $(G12M_LAYOUT_HOME)/base_cells.txt) \
  METAL_SPLICE=$(abspath $(G12M_LAYOUT_HOME)/splice.tcl) \
  METAL_ROUTE_DRC=$(abspath $(G12M_LAYOUT_HOME)/route_drc.rpt) \
  METAL_FINAL_DRC=$(abspath $(G12M_LAYOUT_HOME)/final_drc.rpt)

# The patch, the changed nets routed in a session of their own and spliced
# in, the stock final report (extraction and the routed netlist) and the
# GDS. The chains are release 1.6's.
$(G12M_RESULTS)/6_final.odb: $(G12M_LAYOUT_HOME)/inputs.sha
	rm -rf $(G12M_LAYOUT_HOME)/results $(G12M_LAYOUT_HOME)/logs $(G12M_LAYOUT_HOME)/reports $(G12M_LAYOUT_HOME)/objects
	mkdir -p $(G12M_RESULTS)
	cp $(G12_RESULTS)/6_final.odb $(G12M_RESULTS)/metal_start.odb
	cp constraints/flow_lowpower.sdc $(G12M_RESULTS)/metal_start.sdc
	cp $(G12_RESULTS)/scan_chains.txt $(G12M_RESULTS)/scan_chains.txt
	$(G12M_FLOW) run RUN_SCRIPT=$(abspath grade1200/metal/layout.tcl) RUN_LOG_NAME_STEM=6_0_metal \
	  METAL_PATCH=$(abspath grade1200/metal/patch.txt) METAL_ANCHORS=$(abspath $(G12M_ANCHORS)) \
	  $(G12M_STEP_FILES)
	$(G12M_FLOW) run RUN_SCRIPT=$(abspath eco/metal/route.tcl) RUN_LOG_NAME_STEM=6_0_metal_route \
	  $(G12M_STEP_FILES)
	$(G12M_FLOW) run RUN_SCRIPT=$(abspath eco/metal/splice.tcl) RUN_LOG_NAME_STEM=6_0_metal_splice \
	  $(G12M_STEP_FILES)
	cp $(G12M_RESULTS)/6_1_fill.sdc $(G12M_RESULTS)/6_final.sdc
	$(G12M_FLOW) do-6_report
	$(G12M_FLOW) do-gds

grade1200-metal-layout: $(G12M_RESULTS)/6_final.odb

grade1200-metal-def: grade1200-metal-layout
	VIEWS_STEP=def VIEWS_DB=$(G12M_RESULTS)/6_final.odb VIEWS_DIR=$(G12M_LAYOUT_HOME) \
	  $(OPENROAD_EXE) -no_init -exit -log $(G12M_LAYOUT_HOME)/final_def.log scripts/write_views.tcl

# Release 1.6's results come from its layout
$(G12M_START_FILES): grade1200-finish

# ----------------------------------------------------------------------------
# Views, checks and sign-off of the revision
# ----------------------------------------------------------------------------

G12M_VIEWS_DIR   = $(G12M_HOME)/views
G12M_CHECKS_HOME = $(G12M_HOME)/checks

.PHONY: grade1200-metal-views grade1200-metal-view-check grade1200-metal-update-views grade1200-metal-checks grade1200-metal-floorplan-check
.PHONY: grade1200-metal-masks grade1200-metal-mask-check grade1200-metal-paths grade1200-metal-paths-run signoff-grade1200-metal

# The release's view steps on the revision; its abstract must equal release
# 1.6's. The view checks' verdict is kept in check_views.log and judged by
# grade1200-metal-view-check, because the hand-off netlist's proof finds no
# answer (the revision's record, section 5), and sign-off's rebuilt check
# needs the written views all the same.
grade1200-metal-views: grade1200-metal-layout grade1200-metal-synth grade1200-metal-sources
	$(MAKE) --no-print-directory views VIEWS_DIR=$(G12M_VIEWS_DIR) \
	  FINAL_DB=$(abspath $(G12M_RESULTS))/6_final.odb FINAL_GDS=$(G12M_RESULTS)/6_final.gds \
	  VIEWS_STAGES=$(G12M_SYNTH_DIR)/run/stages RTL_FILES="$(g12m_files)" \
	  LIBS="$(GRADE_LIBS)" VIEWS_SDC_SUFFIX=_clear $(G12_VARIABLES) > $(G12M_HOME)/views.log 2>&1; \
	  echo "views exit $$?" >> $(G12M_HOME)/views.log
	grep -h '^check_views: ' $(G12M_HOME)/views.log > $(G12M_VIEWS_DIR)/check_views.log || \
	  { tail -n 20 $(G12M_HOME)/views.log; exit 1; }
	cat $(G12M_VIEWS_DIR)/check_views.log
	cmp views_1200mhz/$(TOP).lef $(G12M_VIEWS_DIR)/$(TOP).lef && echo "grade1200-metal-views: LEF equals release 1.6's"

# Every view check must pass
grade1200-metal-view-check: grade1200-metal-views
	@grep -h '^FAIL' $(G12M_HOME)/views.log || true
	grep -qx 'check_views: 68 passed, 0 failed' $(G12M_VIEWS_DIR)/check_views.log

grade1200-metal-update-views:
	@mkdir -p views_1200mhz_metal
	cp $(addprefix $(G12M_VIEWS_DIR)/,$(VIEWS_KEPT)) views_1200mhz_metal/

# Outline, pins, chains and the REVISION ties, each bit's used tie now
# giving 0x00000002
grade1200-metal-floorplan-check: grade1200-metal-def
	python3 scripts/check_floorplan.py --def $(G12M_LAYOUT_HOME)/final.def \
	  --config flow/config.mk --outline $(G12_LAYOUT_HOME)/floorplan/outline.mk \
	  --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR) \
	  --revision-ties --revision-value 0x00000002

grade1200-metal-checks: grade1200-metal-layout grade1200-metal-sources grade1200-metal-paths grade1200-metal-masks \
                        grade1200-metal-mask-check grade1200-metal-floorplan-check
	$(MAKE) --no-print-directory checks CHECK_RESULTS=$(G12M_RESULTS) CHECKS_HOME=$(G12M_CHECKS_HOME) \
	  XCHECK_RTL_LIST=$(G12M_HOME)/src/tb/xcheck_rtl.f RTL_CELL_MODELS="$(LOWPOWER_CELL_MODELS)" \
	  $(G12_VARIABLES)

# The mask list: every GDS layer that differs from release 1.6's
grade1200-metal-masks: grade1200-metal-layout
	python3 scripts/compare_gds_layers.py --base $(G12_RESULTS)/6_final.gds \
	  --revision $(G12M_RESULTS)/6_final.gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --out $(G12M_HOME)/masks.txt

# The same list held to M1 to M5 and V1 to V4
grade1200-metal-mask-check: grade1200-metal-layout
	python3 scripts/compare_gds_layers.py --base $(G12_RESULTS)/6_final.gds \
	  --revision $(G12M_RESULTS)/6_final.gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --allowed $(METAL_LAYERS_ALLOWED) --out $(G12M_HOME)/masks_check.txt

# Worst slack through every net whose pins changed, on release 1.6 and on
# the revision under its own modes, setup at SS and hold at FF in both modes
grade1200-metal-paths: grade1200-metal-layout
	@mkdir -p $(G12M_CHECKS_HOME)/paths
	sed -n 's/^  \([^ :]*\): .*/\1/p' $(G12M_LAYOUT_HOME)/metal_report.txt > $(G12M_CHECKS_HOME)/paths/nets.txt
	@for layout in base revision; do for mode in func shift; do for corner in SS FF; do \
	  $(MAKE) --no-print-directory grade1200-metal-paths-run G12M_PATHS_LAYOUT=$$layout G12M_PATHS_MODE=$$mode \
	    G12M_PATHS_CORNER=$$corner CHECK_SDC=constraints/$$mode$$( [ $$layout = base ] || echo _clear ).sdc \
	    CHECK_RESULTS=$$( [ $$layout = base ] && echo $(G12_RESULTS) || echo $(G12M_RESULTS) ) \
	    $(G12_VARIABLES) || exit 1; \
	done; done; done

grade1200-metal-paths-run:
	@NET_LIST=$(G12M_CHECKS_HOME)/paths/nets.txt \
	  $(call timing_run,scripts/net_paths.tcl,$(G12M_PATHS_CORNER),$(G12M_CHECKS_HOME)/paths/$(G12M_PATHS_LAYOUT)_$(G12M_PATHS_MODE)_$(G12M_PATHS_CORNER).log,net_paths: PASS)

# The revision's own checks run ahead of its sign-off run
signoff-grade1200-metal: grade1200-metal-layout grade1200-metal-views grade1200-metal-def grade1200-metal-checks \
                         grade1200-metal-mutants grade1200-metal-bench-base grade1200-metal-equivalence grade1200-def
	$(call signoff_slot,grade1200_metal) signoff run $(G12M_CFG) $(SIGNOFF_FLAGS)

# The revision's picture with its changed nets drawn as routed
G12M_RUN ?= P2

.PHONY: grade1200-metal-unit-image grade1200-metal-region-image
grade1200-metal-unit-image: grade1200-metal-def
	@mkdir -p $(G12M_CHECKS_HOME)
	sed -n 's/^  \([^ :]*\): .*/\1/p' $(G12M_LAYOUT_HOME)/metal_report.txt > $(G12M_CHECKS_HOME)/changed_nets.txt
	$(MAKE) --no-print-directory unit-image UNIT_VIEW=$(G12M_LAYOUT_HOME)/final.def \
	  UNIT_IMAGE=doc/floorplan_1200mhz_metal.png UNIT_IMAGE_RUN=$(G12M_RUN) \
	  UNIT_IMAGE_ARGS="--nets $(G12M_CHECKS_HOME)/changed_nets.txt"

# The changed region alone, about the two spare clusters
grade1200-metal-region-image: grade1200-metal-def
	@mkdir -p $(G12M_CHECKS_HOME)
	sed -n 's/^  \([^ :]*\): .*/\1/p' $(G12M_LAYOUT_HOME)/metal_report.txt > $(G12M_CHECKS_HOME)/changed_nets.txt
	$(MAKE) --no-print-directory unit-image UNIT_VIEW=$(G12M_LAYOUT_HOME)/final.def \
	  UNIT_IMAGE=doc/region_1200mhz_metal.png UNIT_IMAGE_RUN=$(G12M_RUN) \
	  UNIT_IMAGE_ARGS="--nets $(G12M_CHECKS_HOME)/changed_nets.txt --window 118 44 163 85 --width 1000"

# Routed length of every changed net, before and after
.PHONY: grade1200-metal-wire
grade1200-metal-wire: grade1200-metal-def grade1200-def
	@mkdir -p $(G12M_CHECKS_HOME)
	python3 grade1200/metal/wire.py --report $(G12M_LAYOUT_HOME)/metal_report.txt \
	  --base $(G12_LAYOUT_HOME)/final.def --revision $(G12M_LAYOUT_HOME)/final.def \
	  | tee $(G12M_CHECKS_HOME)/wire.txt
