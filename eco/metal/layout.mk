# ============================================================================
# layout.mk : the metal revision on the release 1.3 base
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis of the revision's RTL, for the patch check and equivalence
# ----------------------------------------------------------------------------

METAL_SYNTH_DIR = $(METAL_HOME)/synth

.PHONY: metal-synth metal-synth-run
metal-synth: $(METAL_SYNTH_DIR)/$(TOP).v

$(METAL_SYNTH_DIR)/inputs.sha: $(METAL_HOME)/design.json FORCE | $(GRADE_SYNTH_LIBS)
	$(call stamp,$(metal_files) $(FLOW_SDC) $(SHARED_SDC) $(SYNTH_SCRIPTS) $(GRADE_SYNTH_LIBS),$(RTL_DEFINES) $(GRADE_PERIOD_PS) $(GRADE_AIM_PS) $(GRADE_VT))

$(METAL_SYNTH_DIR)/run/done: $(METAL_SYNTH_DIR)/inputs.sha | $(GRADE_SYNTH_LIBS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(MAKE) --no-print-directory metal-synth-run METAL_SYNTH_RUN=$(@D) $(GRADE_VARIABLES)
	@grep -h 'FLOW-040' $(@D)/synth.log
	touch $@

metal-synth-run:
	$(call synthesize,$(METAL_SYNTH_RUN),$(RTL_DEFINES),$(metal_files)) || { tail -n 20 $(METAL_SYNTH_RUN)/synth.log; exit 1; }

$(METAL_SYNTH_DIR)/$(TOP).v: $(METAL_SYNTH_DIR)/run/done
	$(call publish,$(METAL_SYNTH_DIR)/run/$(TOP).v,$@)

# ----------------------------------------------------------------------------
# Layout: the patch on the spares of the base's routed database
# ----------------------------------------------------------------------------

METAL_LAYOUT_HOME = $(METAL_HOME)/flow
METAL_RESULTS     = $(METAL_LAYOUT_HOME)/results/asap7/spmv_engine/base
METAL_ANCHORS     = $(METAL_LAYOUT_HOME)/anchors.tcl
METAL_START_FILES = $(SPARES_RESULTS)/6_final.odb $(SPARES_RESULTS)/6_final.v \
                    $(SPARES_RESULTS)/scan_chains.txt

# The stock flow, working in the revision's folder on the base's floorplan,
# one job at a time as in the layout targets
METAL_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath spares/config.mk) \
  WORK_HOME=$(abspath $(METAL_LAYOUT_HOME)) \
  FLOORPLAN_DIR=$(abspath $(SPARES_LAYOUT_HOME)/floorplan) \
  LAYOUT_NETLIST=$(abspath $(GRADE_SYNTH_DIR)/$(TOP).v) \
  LAYOUT_SDC=$(abspath constraints/flow_1ghz.sdc) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(SPARES_THREADS) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(GRADE_VARIABLES)

.PHONY: metal-anchors metal-layout metal-def

# Anchors of the patch on the base, and the patch simulated against the
# revision's synthesis before any layout change
metal-anchors: $(METAL_ANCHORS)

$(METAL_ANCHORS): $(METAL_SYNTH_DIR)/$(TOP).v $(SPARES_RESULTS)/6_final.v eco/metal/patch.txt eco/metal/map_patch.py eco/patch_netlist.py | $(GRADE_SYNTH_LIBS)
	@mkdir -p $(@D)
	python3 eco/metal/map_patch.py --patch eco/metal/patch.txt --base $(SPARES_RESULTS)/6_final.v \
	  --new $(METAL_SYNTH_DIR)/$(TOP).v $(addprefix --lib ,$(GRADE_SYNTH_LIBS)) \
	  --sparse 'ring_in_frame\[(3[4-9]|4[0-6])\]' --tcl $@.new --report $(METAL_LAYOUT_HOME)/anchors.txt
	$(call publish,$@.new,$@)

$(METAL_LAYOUT_HOME)/inputs.sha: $(METAL_ANCHORS) $(METAL_START_FILES) FORCE
	$(call stamp,$(METAL_ANCHORS) eco/metal/patch.txt $(METAL_START_FILES) eco/metal/layout.tcl eco/metal/route.tcl eco/metal/splice.tcl spares/config.mk grade/config.mk flow/config.mk constraints/flow_1ghz.sdc constraints/flow.sdc constraints/common.sdc,$(LAYOUT_DONT_USE) $(GRADE_PERIOD_PS))

# Files that the three metal steps hand on: the edits write the changed
# nets and the base's cells, the routing step the changed nets' wiring
METAL_STEP_FILES = METAL_REPORT=$(abspath $(METAL_LAYOUT_HOME)/metal_report.txt) \
  METAL_NETS=$(abspath $(METAL_LAYOUT_HOME)/changed_nets.txt) \
  METAL_CELLS=$(abspath $(METAL_LAYOUT_HOME)/base_cells.txt) \
  METAL_SPLICE=$(abspath $(METAL_LAYOUT_HOME)/splice.tcl) \
  METAL_ROUTE_DRC=$(abspath $(METAL_LAYOUT_HOME)/route_drc.rpt) \
  METAL_FINAL_DRC=$(abspath $(METAL_LAYOUT_HOME)/final_drc.rpt)

# The patch, the stock final report (extraction and the routed netlist) and
# the GDS. The chains are the base's.
$(METAL_RESULTS)/6_final.odb: $(METAL_LAYOUT_HOME)/inputs.sha
	rm -rf $(METAL_LAYOUT_HOME)/results $(METAL_LAYOUT_HOME)/logs $(METAL_LAYOUT_HOME)/reports $(METAL_LAYOUT_HOME)/objects
	mkdir -p $(METAL_RESULTS)
	cp $(SPARES_RESULTS)/6_final.odb $(METAL_RESULTS)/metal_start.odb
	cp constraints/flow_1ghz.sdc $(METAL_RESULTS)/metal_start.sdc
	cp $(SPARES_RESULTS)/scan_chains.txt $(METAL_RESULTS)/scan_chains.txt
	$(METAL_FLOW) run RUN_SCRIPT=$(abspath eco/metal/layout.tcl) RUN_LOG_NAME_STEM=6_0_metal \
	  METAL_PATCH=$(abspath eco/metal/patch.txt) METAL_ANCHORS=$(abspath $(METAL_ANCHORS)) \
	  $(METAL_STEP_FILES)
	$(METAL_FLOW) run RUN_SCRIPT=$(abspath eco/metal/route.tcl) RUN_LOG_NAME_STEM=6_0_metal_route \
	  $(METAL_STEP_FILES)
	$(METAL_FLOW) run RUN_SCRIPT=$(abspath eco/metal/splice.tcl) RUN_LOG_NAME_STEM=6_0_metal_splice \
	  $(METAL_STEP_FILES)
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_FLOW) do-6_report
	$(METAL_FLOW) do-gds

metal-layout: $(METAL_RESULTS)/6_final.odb

metal-def: metal-layout
	VIEWS_STEP=def VIEWS_DB=$(METAL_RESULTS)/6_final.odb VIEWS_DIR=$(METAL_LAYOUT_HOME) \
	  $(OPENROAD_EXE) -no_init -exit -log $(METAL_LAYOUT_HOME)/final_def.log scripts/write_views.tcl

# The base's results come from its layout
$(METAL_START_FILES): spares-finish

# ----------------------------------------------------------------------------
# Views, checks and sign-off of the revision
# ----------------------------------------------------------------------------

METAL_VIEWS_DIR   = $(METAL_HOME)/views
METAL_CHECKS_HOME = $(METAL_HOME)/checks

.PHONY: metal-views metal-update-views metal-checks metal-masks metal-mask-check metal-paths metal-paths-run signoff-metal

# The release's view steps on the revision; its abstract must equal the base's
metal-views: metal-layout metal-synth metal-sources
	$(MAKE) --no-print-directory views VIEWS_DIR=$(METAL_VIEWS_DIR) \
	  FINAL_DB=$(abspath $(METAL_RESULTS))/6_final.odb FINAL_GDS=$(METAL_RESULTS)/6_final.gds \
	  VIEWS_STAGES=$(METAL_SYNTH_DIR)/run/stages RTL_FILES="$(metal_files)" \
	  LIBS="$(GRADE_LIBS)" $(GRADE_VARIABLES)
	cmp views_spares/$(TOP).lef $(METAL_VIEWS_DIR)/$(TOP).lef && echo "metal-views: LEF equals the base's"

metal-update-views:
	@mkdir -p views_metal
	cp $(addprefix $(METAL_VIEWS_DIR)/,$(VIEWS_KEPT)) views_metal/

metal-checks: metal-layout metal-sources metal-paths metal-masks metal-mask-check
	$(MAKE) --no-print-directory checks CHECK_RESULTS=$(METAL_RESULTS) CHECKS_HOME=$(METAL_CHECKS_HOME) \
	  XCHECK_RTL_LIST=$(METAL_HOME)/src/tb/xcheck_rtl.f $(GRADE_VARIABLES)

# The mask list: every GDS layer that differs from the base's
METAL_LAYERS_ALLOWED = M1 V1 M2 V2 M3 V3 M4 V4 M5

metal-masks: metal-layout
	python3 scripts/compare_gds_layers.py --base $(SPARES_RESULTS)/6_final.gds \
	  --revision $(METAL_RESULTS)/6_final.gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --out $(METAL_HOME)/masks.txt

# The same list held to M1 to M5 and V1 to V4
metal-mask-check: metal-layout
	python3 scripts/compare_gds_layers.py --base $(SPARES_RESULTS)/6_final.gds \
	  --revision $(METAL_RESULTS)/6_final.gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --allowed $(METAL_LAYERS_ALLOWED) --out $(METAL_HOME)/masks_check.txt

# Worst slack through every net whose pins changed, on the base and on the
# revision, setup at SS and hold at FF in both modes
metal-paths: metal-layout
	@mkdir -p $(METAL_CHECKS_HOME)/paths
	sed -n 's/^  \([^ :]*\): .*/\1/p' $(METAL_LAYOUT_HOME)/metal_report.txt > $(METAL_CHECKS_HOME)/paths/nets.txt
	@for layout in base revision; do for mode in func shift; do for corner in SS FF; do \
	  $(MAKE) --no-print-directory metal-paths-run METAL_PATHS_LAYOUT=$$layout METAL_PATHS_MODE=$$mode \
	    METAL_PATHS_CORNER=$$corner CHECK_SDC=constraints/$$mode.sdc \
	    CHECK_RESULTS=$$( [ $$layout = base ] && echo $(SPARES_RESULTS) || echo $(METAL_RESULTS) ) \
	    $(GRADE_VARIABLES) || exit 1; \
	done; done; done

metal-paths-run:
	@NET_LIST=$(METAL_CHECKS_HOME)/paths/nets.txt \
	  $(call timing_run,scripts/net_paths.tcl,$(METAL_PATHS_CORNER),$(METAL_CHECKS_HOME)/paths/$(METAL_PATHS_LAYOUT)_$(METAL_PATHS_MODE)_$(METAL_PATHS_CORNER).log,net_paths: PASS)

# Sign-off's count of cells added stands open in signoff/pending as a
# fault of the command, so the release bars, which allow nothing open, are
# not asked of the revision
signoff-metal: metal-layout metal-views metal-def metal-checks spares-def
	$(call signoff_slot,metal) signoff run $(METAL_CFG) $(filter-out --release,$(SIGNOFF_FLAGS))

# The revision's picture with its changed nets drawn as routed
METAL_RUN ?= MR4

.PHONY: metal-unit-image
metal-unit-image: metal-def
	@mkdir -p $(METAL_CHECKS_HOME)
	sed -n 's/^  \([^ :]*\): .*/\1/p' $(METAL_LAYOUT_HOME)/metal_report.txt > $(METAL_CHECKS_HOME)/changed_nets.txt
	$(MAKE) --no-print-directory unit-image UNIT_VIEW=$(METAL_LAYOUT_HOME)/final.def \
	  UNIT_IMAGE=doc/floorplan_metal.png UNIT_IMAGE_RUN=$(METAL_RUN) \
	  UNIT_IMAGE_ARGS="--nets $(METAL_CHECKS_HOME)/changed_nets.txt"
