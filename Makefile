# ============================================================================
# Makefile : synthesis, layout, checks and hand-off of spmv_engine
# ============================================================================

TOP          := spmv_engine
SIGNOFF_CFG  := signoff/$(TOP).toml
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := build/lib
SYNTH_DIR    := build/synth
FLOW_SDC     := constraints/flow.sdc
SHARED_SDC   := constraints/common.sdc

# Synthesis defines, empty for the package's default queue depth
RTL_DEFINES  ?=

# Core clock period of releases 1.0 and 1.1 in ps, and the synthesis aim
# for paths between core registers. The constraint files read the period
# from the environment; the 1 GHz grade sets its own in grade/grade.mk.
CORE_PERIOD_PS ?= 1176
SYNTH_AIM_PS   ?= 850
SYNTH_VT       ?= LVT RVT
CORE_PERIOD_NS  = $(shell python3 -c 'print($(CORE_PERIOD_PS) / 1000)')
export CORE_PERIOD_PS

design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES    := $(call design_field,d["files"])
BENCH_TOP    := $(call design_field,[d["bench"]["top"]])
BENCH_FILES  := $(call design_field,d["bench"]["files"])
BENCH_INC    := $(call design_field,d["bench"]["inc"])

.PHONY: ci-bench views final-def all libs synth equivalence equivalence-placed check-placed bench bench-depth3 signoff early ci FORCE
all: synth equivalence finish views

include tools/tools.mk
include model/model.mk
include flow/layout.mk
include tools/checks.mk

# ============================================================================
# Content stamps
# ============================================================================

# $(call stamp,FILES,WORDS) writes the hash of the files' contents and the
# words into the target, and rewrites it only when the hash changes. A stage
# that depends on its stamp is redone for new contents, never for new dates.
# The new hash goes to a file named after the shell's process, so that two
# makes of the release run can check one stamp at once.
define stamp
@mkdir -p $(@D)
@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.$$$$ && \
  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# $(call publish,FROM,TO) copies a result only when its contents changed
publish = @if cmp -s $(1) $(2); then :; else cp $(1) $(2); fi

FORCE:

# ============================================================================
# Libraries
# ============================================================================

# Run-time copies of the SS and FF views, LVT and RVT, and the register file
PLATFORM_LIBS := $(filter-out %_250407.lib.gz %_FAKE.lib, \
                   $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LR]VT_[SF][SF]_nldm_*.lib*))
LIBS          := $(sort $(patsubst %.gz,%,$(addprefix $(LIB_DIR)/,$(notdir $(PLATFORM_LIBS))))) \
                 $(LIB_DIR)/fakeregfile_128x64.lib
SYNTH_LIBS    := $(foreach lib,$(LIBS),$(if $(findstring _SS_nldm,$(lib)),$(lib))) \
                 $(LIB_DIR)/fakeregfile_128x64.lib

libs: $(LIBS)

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.tmp && mv $@.tmp $@

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha: FORCE | $(SYNTH_LIBS)
	$(call stamp,$(RTL_FILES) $(FLOW_SDC) $(SHARED_SDC) $(SYNTH_SCRIPTS) $(SYNTH_LIBS),$(RTL_DEFINES) $(CORE_PERIOD_PS) $(SYNTH_AIM_PS) $(SYNTH_VT))

$(SYNTH_DIR)/run/done: $(SYNTH_DIR)/inputs.sha | $(SYNTH_LIBS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(@D),$(RTL_DEFINES)) || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log
	touch $@

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/run/done
	$(call publish,$(SYNTH_DIR)/run/$(TOP).v,$@)

# ============================================================================
# Equivalence
# ============================================================================

equivalence: $(SYNTH_DIR)/$(TOP).v
	$(call equivalence,build/equivalence/synth,$<,$(SYNTH_DIR)/run/stages)

equivalence-placed: placed-netlist
	$(call equivalence,build/equivalence/placed,$(LAYOUT_HOME)/placed.v,$(SYNTH_DIR)/run/stages)

# ============================================================================
# Testbench
# ============================================================================

bench:
	signoff run $(SIGNOFF_CFG) --only design,bench

# Throughput at the smallest queue the specification accepts
bench-depth3:
	@mkdir -p build/bench/depth3
	$(call simulate,build/bench/depth3,SPMV_QUEUE_DEPTH=3,+test=workload +period_ns=$(CORE_PERIOD_NS)) \
	  || { tail -n 20 build/bench/depth3/sim.log; exit 1; }
	@grep '^FIGURE' build/bench/depth3/sim.log
	@tail -n 1 build/bench/depth3/sim.log | grep -qx 'BENCH PASS'

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS_DIR      = build/views
FINAL_DB       = $(LAYOUT_RESULTS)/6_final.odb
FINAL_GDS      = $(LAYOUT_RESULTS)/6_final.gds
VIEWS_STAGES   = $(SYNTH_DIR)/run/stages
VIEWS_THREADS ?= 4
corner_libs    = $(foreach lib,$(LIBS),$(if $(findstring _$(1)_nldm,$(lib)),$(lib))) \
                 $(LIB_DIR)/fakeregfile_128x64.lib

# A database named on the command line is taken as it stands. The default
# one is first brought up to date by the layout flow.
VIEWS_LAYOUT   = $(if $(filter $(LAYOUT_RESULTS)/6_final.odb,$(FINAL_DB)),finish)

# A release whose modes add constraints names its mode files by a suffix
# (constraints/func_clear.sdc for release 1.7)
VIEWS_SDC_SUFFIX ?=

# Small text views kept in the repository
VIEWS_KEPT     = $(TOP).lef $(TOP).pins $(TOP)_arcs.txt \
                 $(foreach mode,func shift,$(foreach corner,SS FF,$(TOP)_$(mode)_$(corner).lib $(TOP)_$(mode)_$(corner).sdc))

views_env = VIEWS_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SPEF=$(VIEWS_DIR)/$(TOP).spef \
  VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call corner_libs,$(2))" VIEWS_SDC_SUFFIX=$(VIEWS_SDC_SUFFIX)

# $(call mode_views,MODE,CORNER) writes the timing model and the stand-alone
# SDC of one mode and corner, each in a session of its own
define mode_views
$(call views_env,$(1),$(2)) VIEWS_STEP=timing VIEWS_SDC=constraints/$(1)$(VIEWS_SDC_SUFFIX).sdc \
  $(OPENROAD_EXE) -no_init -exit -threads $(VIEWS_THREADS) \
  -log $(VIEWS_DIR)/timing_$(1)_$(2).log scripts/write_views.tcl
$(call views_env,$(1),$(2)) $(OPENROAD_EXE) -no_init -exit -threads $(VIEWS_THREADS) \
  -log $(VIEWS_DIR)/sdc_$(1)_$(2).log scripts/handoff_sdc.tcl
endef

.PHONY: equivalence-handoff update-views

# The SDC check and the proof leave their verdicts in logs, which the view
# check reads, so that every check of the views runs and reports.
views: $(VIEWS_LAYOUT) $(LIBS)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).gds
	VIEWS_STEP=layout VIEWS_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD_EXE) -no_init -exit -threads $(VIEWS_THREADS) \
	  -log $(VIEWS_DIR)/layout.log scripts/write_views.tcl
	$(call mode_views,func,SS)
	$(call mode_views,func,FF)
	$(call mode_views,shift,SS)
	$(call mode_views,shift,FF)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_SPEF=$(VIEWS_DIR)/$(TOP).spef \
	  VIEWS_SDC_SUFFIX=$(VIEWS_SDC_SUFFIX) CHECK_THREADS=$(VIEWS_THREADS) $(OPENROAD_EXE) -no_init -exit scripts/check_handoff_sdc.tcl \
	  > $(VIEWS_DIR)/sdc_check.log 2>&1; echo "check_handoff_sdc exit $$?" >> $(VIEWS_DIR)/sdc_check.log
	$(MAKE) --no-print-directory equivalence-handoff > $(VIEWS_DIR)/equivalence.log 2>&1; \
	  echo "equivalence-handoff exit $$?" >> $(VIEWS_DIR)/equivalence.log
	python3 scripts/check_views.py --views $(VIEWS_DIR) --pin-order flow/pin_order.txt \
	  --lib-dir $(LIB_DIR) --timing-tool $(OPENROAD_EXE) --threads $(VIEWS_THREADS) \
	  --core-period $(CORE_PERIOD_PS)

# The hand-off netlist against the RTL, with scan_en held at 0
equivalence-handoff:
	$(call equivalence,$(VIEWS_DIR)/equivalence,$(VIEWS_DIR)/$(TOP).v,$(VIEWS_STAGES))

# The kept views into views/, for a commit after make views
update-views:
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_KEPT)) views/

# ============================================================================
# Sign-off
# ============================================================================

# The sign-off command reads the routed layout as DEF
final-def: finish
	VIEWS_STEP=def VIEWS_DB=$(FINAL_DB) VIEWS_DIR=$(LAYOUT_HOME) \
	  $(OPENROAD_EXE) -no_init -exit -log $(LAYOUT_HOME)/final_def.log scripts/write_views.tcl

# Each configuration has its views, own checks and sign-off run
# SIGNOFF_FLAGS=--release applies the release bars, --record renews the
# figures in runs/signoff.csv
SIGNOFF_FLAGS ?=

# Release run
# What several configurations read is made first, one step at a time: the
# libraries, every patched copy of the sources, every synthesis, and release
# 1.0's floorplan, which rewrites flow/pin_order.txt that every layout's
# stamp reads. The nine configurations then build side by side, each layout
# at its own thread count; make -k carries on with the others where one fails.
SIGNOFF_JOBS   ?= 6
SIGNOFF_SHARED  = libs grade-libs eco-sources grade-sources spares-sources metal-sources lowpower-sources \
                  compact-sources grade1200-sources grade1200-metal-sources synth eco-synth grade-synth \
                  metal-synth lowpower-synth compact-synth grade1200-synth grade1200-metal-synth \
                  $(FLOORPLAN_DIR)/outline.mk

.PHONY: signoff-prepare signoff-all signoff-release release-checks signoff-eco signoff-grade
signoff:
	$(MAKE) --no-print-directory -j1 signoff-prepare
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) --output-sync=recurse signoff-all

signoff-prepare: $(SIGNOFF_SHARED)

signoff-all: signoff-release signoff-eco signoff-grade signoff-spares signoff-metal signoff-lowpower \
             signoff-compact signoff-grade1200 signoff-grade1200-metal grade1200-metal-view-check

# Sign-off slots
# A sign-off run takes a large share of the memory, so at most two run at
# once: each configuration holds the lock of its slot for the length of its
# run. Release 1.0 and its ECO share slot 1, the 1.3 base and its metal
# revision slot 2, so that the two chains overlap. Release 1.7 waits only for
# release 1.6's layout, so it takes the other slot. Every run with --record
# rewrites runs/signoff.csv, so then all of them take slot 1.
SIGNOFF_SLOT_release         = 1
SIGNOFF_SLOT_eco             = 1
SIGNOFF_SLOT_grade           = 1
SIGNOFF_SLOT_spares          = 2
SIGNOFF_SLOT_metal           = 2
SIGNOFF_SLOT_lowpower        = 2
SIGNOFF_SLOT_compact         = 1
SIGNOFF_SLOT_grade1200       = 2
SIGNOFF_SLOT_grade1200_metal = 1
signoff_slot = mkdir -p build && \
  flock build/signoff_slot_$(if $(filter --record,$(SIGNOFF_FLAGS)),1,$(SIGNOFF_SLOT_$(1))).lock

signoff-release: finish views final-def release-checks
	$(call signoff_slot,release) signoff run $(SIGNOFF_CFG) $(SIGNOFF_FLAGS)

# The own checks read the routed netlist, so they wait for the layout
release-checks: finish
	$(MAKE) --no-print-directory checks

early: placed-def
	signoff run $(SIGNOFF_CFG) --early $(LAYOUT_HOME)/placed.def

# ============================================================================
# Placed design
# ============================================================================

PLACED_DB     = $(LAYOUT_RESULTS)/3_place.odb
PLACED_MODES  = flow func

# Unconstrained endpoints, constraints that name nothing, illegal macros and
# open supplies, under the layout's constraints and the functional mode's
check-placed: place $(SYNTH_LIBS)
	@for mode in $(PLACED_MODES); do \
	  echo "== placed design, $$mode constraints"; \
	  CHECK_DB=$(PLACED_DB) CHECK_SDC=constraints/$$mode.sdc CHECK_LIBS="$(SYNTH_LIBS)" \
	    $(OPENROAD_EXE) -no_init -exit -log $(LAYOUT_HOME)/check_placed_$$mode.log \
	    scripts/check_placed.tcl > /dev/null \
	    || { grep -h '^FAULT' $(LAYOUT_HOME)/check_placed_$$mode.log; exit 1; }; \
	done

# ============================================================================
# Continuous integration
# ============================================================================

CI_STEPS = ci-bench eco-bench grade-ci spares-ci metal-bench lowpower-ci compact-ci grade1200-ci grade1200-metal-ci place check-placed equivalence-placed early \
           check-floorplan

ci-bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants,coverage

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ECO of release 1.0
include eco/eco.mk
include grade/grade.mk
include eco/metal/metal.mk
include spares/spares.mk
include eco/metal/layout.mk
include lowpower/lowpower.mk
include compact/compact.mk
include grade1200/grade1200.mk
include grade1200/metal/metal.mk
