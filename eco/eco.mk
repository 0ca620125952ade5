# ============================================================================
# eco.mk : the ECO of release 1.0, from patches to a routed database
# ============================================================================

# The patches in eco/ change a copy of the sources under build/eco. The
# frozen sources and their layout stay as they are.
ECO_HOME     = build/eco
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_COPIED   = $(shell find rtl tb model tests -type f) design.json

.PHONY: eco-sources

eco-sources: $(ECO_HOME)/design.json

$(ECO_HOME)/sources.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_COPIED) eco/sources.py,)

$(ECO_HOME)/design.json: $(ECO_HOME)/sources.sha
	python3 eco/sources.py --out $(ECO_HOME) $(ECO_PATCHES)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, for the equivalence check and the patch
# ----------------------------------------------------------------------------

ECO_SYNTH_DIR  = $(ECO_HOME)/synth
eco_files      = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_HOME)/design.json"))["files"]))')

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_HOME)/design.json FORCE | $(SYNTH_LIBS)
	$(call stamp,$(eco_files) $(FLOW_SDC) $(SHARED_SDC) $(SYNTH_SCRIPTS) $(SYNTH_LIBS),$(RTL_DEFINES) $(CORE_PERIOD_PS) $(SYNTH_AIM_PS) $(SYNTH_VT))

$(ECO_SYNTH_DIR)/run/done: $(ECO_SYNTH_DIR)/inputs.sha | $(SYNTH_LIBS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(@D),$(RTL_DEFINES),$(eco_files)) || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log
	touch $@

$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SYNTH_DIR)/run/done
	$(call publish,$(ECO_SYNTH_DIR)/run/$(TOP).v,$@)

# ----------------------------------------------------------------------------
# Layout: the patch on release 1.0's routed database
# ----------------------------------------------------------------------------

ECO_LAYOUT_HOME = $(ECO_HOME)/flow
ECO_RESULTS     = $(ECO_LAYOUT_HOME)/results/asap7/spmv_engine/base
ECO_PATCH       = $(ECO_LAYOUT_HOME)/patch.tcl
ECO_START_FILES = $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.v \
                  $(LAYOUT_RESULTS)/6_final.spef $(LAYOUT_RESULTS)/scan_chains.txt

# The stock flow, working in the ECO's folder on the frozen floorplan, one
# job at a time as in the layout targets
ECO_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(ECO_LAYOUT_HOME)) \
  FLOORPLAN_DIR=$(abspath $(FLOORPLAN_DIR)) \
  LAYOUT_NETLIST=$(abspath $(LAYOUT_NETLIST)) \
  LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(LAYOUT_THREADS) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

.PHONY: eco-patch eco-layout eco-def

eco-patch: $(ECO_PATCH)

$(ECO_PATCH): $(ECO_SYNTH_DIR)/$(TOP).v $(LAYOUT_RESULTS)/6_final.v eco/patch_netlist.py | $(SYNTH_LIBS)
	@mkdir -p $(@D)
	python3 eco/patch_netlist.py --new $(ECO_SYNTH_DIR)/$(TOP).v --start $(LAYOUT_RESULTS)/6_final.v \
	  $(addprefix --lib ,$(SYNTH_LIBS)) --tcl $@.new --report $(ECO_LAYOUT_HOME)/patch.txt
	$(call publish,$@.new,$@)

$(ECO_LAYOUT_HOME)/inputs.sha: $(ECO_PATCH) $(ECO_START_FILES) FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_START_FILES) eco/layout.tcl flow/config.mk $(LAYOUT_SDC) constraints/common.sdc,$(LAYOUT_DONT_USE) $(CORE_PERIOD_PS))

# The patch, the stock final report (extraction and the routed netlist)
# and the GDS. The layout's own SDC is read, not the one that release 1.0
# wrote, because that one lists the registers that existed then.
$(ECO_RESULTS)/6_final.odb: $(ECO_LAYOUT_HOME)/inputs.sha
	rm -rf $(ECO_LAYOUT_HOME)/results $(ECO_LAYOUT_HOME)/logs $(ECO_LAYOUT_HOME)/reports $(ECO_LAYOUT_HOME)/objects
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(LAYOUT_SDC) $(ECO_RESULTS)/eco_start.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/layout.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_REPORT=$(abspath $(ECO_LAYOUT_HOME)/eco_report.txt) \
	  ECO_START_SPEF=$(abspath $(LAYOUT_RESULTS)/6_final.spef) \
	  ECO_CHAINS_IN=$(abspath $(LAYOUT_RESULTS)/scan_chains.txt) \
	  ECO_CHAINS_OUT=$(abspath $(ECO_RESULTS)/scan_chains.txt)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds

eco-layout: $(ECO_RESULTS)/6_final.odb

eco-def: eco-layout
	VIEWS_STEP=def VIEWS_DB=$(ECO_RESULTS)/6_final.odb VIEWS_DIR=$(ECO_LAYOUT_HOME) \
	  $(OPENROAD_EXE) -no_init -exit -log $(ECO_LAYOUT_HOME)/final_def.log scripts/write_views.tcl

# Release 1.0's results come from the layout flow
$(ECO_START_FILES): finish

# ----------------------------------------------------------------------------
# Views, checks and sign-off of the ECO
# ----------------------------------------------------------------------------

ECO_SIGNOFF_CFG = signoff/$(TOP)_eco.toml
ECO_VIEWS_DIR   = $(ECO_HOME)/views
ECO_CHECKS_HOME = $(ECO_HOME)/checks

# The release's view steps, pointed at the ECO's database and patched RTL
ECO_VARIABLES = FINAL_DB=$(abspath $(ECO_RESULTS))/6_final.odb FINAL_GDS=$(ECO_RESULTS)/6_final.gds \
  VIEWS_STAGES=$(ECO_SYNTH_DIR)/run/stages RTL_FILES="$(eco_files)"

.PHONY: eco-views eco-update-views eco-checks eco-bench eco-bench-depth3 eco-bench-depth3-run

eco-views: eco-layout eco-synth
	$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO_VIEWS_DIR) $(ECO_VARIABLES)

eco-update-views:
	@mkdir -p views_eco
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(VIEWS_KEPT)) views_eco/

eco-checks: eco-layout eco-sources eco-paths
	$(MAKE) --no-print-directory checks CHECK_RESULTS=$(ECO_RESULTS) CHECKS_HOME=$(ECO_CHECKS_HOME) \
	  XCHECK_RTL_LIST=$(ECO_HOME)/src/tb/xcheck_rtl.f

eco-bench: eco-sources
	signoff run $(ECO_SIGNOFF_CFG) --only lock,design,bench --out $(ECO_HOME)/ci

signoff-eco: final-def eco-layout eco-views eco-def eco-checks
	$(call signoff_slot,eco) signoff run $(ECO_SIGNOFF_CFG) $(SIGNOFF_FLAGS)

# Slack into and out of the registers that the ECO added or changed, in
# both modes at SS and FF, with the ECO's extracted parasitics
ECO_REGISTERS = entry.beat_error*,ring.status_data?30?*,ring.status_ring?30?*,ring.ring_out_frame?19?*

.PHONY: eco-paths eco-paths-run
eco-paths: eco-layout
	@for mode in func shift; do for corner in SS FF; do \
	  $(MAKE) --no-print-directory eco-paths-run ECO_PATHS_MODE=$$mode ECO_PATHS_CORNER=$$corner \
	    CHECK_RESULTS=$(ECO_RESULTS) CHECK_SDC=constraints/$$mode.sdc || exit 1; \
	done; done

eco-paths-run:
	@mkdir -p $(ECO_CHECKS_HOME)/paths
	@ECO_REGISTERS='$(ECO_REGISTERS)' \
	  $(call timing_run,eco/new_paths.tcl,$(ECO_PATHS_CORNER),$(ECO_CHECKS_HOME)/paths/$(ECO_PATHS_MODE)_$(ECO_PATHS_CORNER).log,new_paths: PASS)

# Throughput at the smallest queue the specification accepts, on the
# patched RTL and bench
eco_bench_field = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_HOME)/design.json"))["bench"]["$(1)"]))')

eco-bench-depth3: eco-sources
	$(MAKE) --no-print-directory eco-bench-depth3-run RTL_FILES="$(eco_files)" \
	  BENCH_FILES="$(call eco_bench_field,files)" BENCH_INC="$(call eco_bench_field,inc)"

eco-bench-depth3-run:
	@mkdir -p $(ECO_HOME)/bench/depth3
	$(call simulate,$(ECO_HOME)/bench/depth3,SPMV_QUEUE_DEPTH=3,+test=workload +period_ns=$(CORE_PERIOD_NS) +cases=$(ECO_HOME)/src/tests/cases) \
	  || { tail -n 20 $(ECO_HOME)/bench/depth3/sim.log; exit 1; }
	@grep '^FIGURE' $(ECO_HOME)/bench/depth3/sim.log
	@tail -n 1 $(ECO_HOME)/bench/depth3/sim.log | grep -qx 'BENCH PASS'
