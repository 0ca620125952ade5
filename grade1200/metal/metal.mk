# ============================================================================
# metal.mk : release 1.7, metal revision of release 1.6
# ============================================================================

# Release 1.7 is release 1.6 with the ring's clear of BEAT_ERROR, made in
# metal alone on release 1.6's routed database. Its RTL, bench and model
# changes are patches in grade1200/metal, applied after release 1.6's to a
# copy under build/grade1200_metal.
G12M_HOME    = build/grade1200_metal
G12M_CFG     = signoff/$(TOP)_1200mhz_metal.toml
G12M_PATCHES = $(G12_PATCHES) $(sort $(wildcard grade1200/metal/*.patch))

g12m_files       = $$(python3 -c 'import json; print(" ".join(json.load(open("$(G12M_HOME)/design.json"))["files"]))')
g12m_bench_field = $$(python3 -c 'import json; print(" ".join(json.load(open("$(G12M_HOME)/design.json"))["bench"]["$(1)"]))')

.PHONY: grade1200-metal-sources grade1200-metal-synth grade1200-metal-synth-run grade1200-metal-ci

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

grade1200-metal-sources: $(G12M_HOME)/design.json

$(G12M_HOME)/sources.sha: FORCE
	$(call stamp,$(G12M_PATCHES) $(ECO_COPIED) eco/sources.py grade/design.py grade1200/metal/metal.mk,$(G12_PERIOD_PS))

$(G12M_HOME)/design.json: $(G12M_HOME)/sources.sha
	python3 eco/sources.py --out $(G12M_HOME) $(G12M_PATCHES)
	python3 grade/design.py --release $@ --period-ps $(G12_PERIOD_PS) \
	  --config grade1200/config.mk --sdc constraints/flow_lowpower.sdc --out $@ || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Synthesis of the revision's RTL, for the patch check and equivalence
# ----------------------------------------------------------------------------

G12M_SYNTH_DIR = $(G12M_HOME)/synth

grade1200-metal-synth: $(G12M_SYNTH_DIR)/$(TOP).v

$(G12M_SYNTH_DIR)/inputs.sha: $(G12M_HOME)/design.json FORCE | $(GRADE_SYNTH_LIBS)
	$(call stamp,$(g12m_files) $(FLOW_SDC) $(SHARED_SDC) $(SYNTH_SCRIPTS) $(GRADE_SYNTH_LIBS),$(RTL_DEFINES) $(G12_PERIOD_PS) $(G12_AIM_PS) $(G12_VT))

$(G12M_SYNTH_DIR)/run/done: $(G12M_SYNTH_DIR)/inputs.sha | $(GRADE_SYNTH_LIBS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(MAKE) --no-print-directory grade1200-metal-synth-run G12M_SYNTH_RUN=$(@D) $(G12_VARIABLES)
	@grep -h 'FLOW-040' $(@D)/synth.log
	touch $@

grade1200-metal-synth-run:
	$(call synthesize,$(G12M_SYNTH_RUN),$(RTL_DEFINES),$(g12m_files)) || { tail -n 20 $(G12M_SYNTH_RUN)/synth.log; exit 1; }

$(G12M_SYNTH_DIR)/$(TOP).v: $(G12M_SYNTH_DIR)/run/done
	$(call publish,$(G12M_SYNTH_DIR)/run/$(TOP).v,$@)

# ----------------------------------------------------------------------------
# Lock, design and bench checks
# ----------------------------------------------------------------------------

grade1200-metal-ci: grade1200-metal-sources
	signoff run $(G12M_CFG) --only lock,design,bench --out $(G12M_HOME)/ci
include grade1200/metal/layout.mk

# ----------------------------------------------------------------------------
# Equivalence of the revision's synthesis with its RTL
# ----------------------------------------------------------------------------

# The hand-off netlist's own proof (make grade1200-metal-views) finds no
# relation for the two registers that the metal step moved onto other
# cells, so the synthesis that sign-off's equivalence check compares the
# final netlist with is proved against the RTL here.
G12M_EQUIV_HOME = $(G12M_HOME)/equivalence

.PHONY: grade1200-metal-equivalence grade1200-metal-equivalence-run

grade1200-metal-equivalence: $(G12M_SYNTH_DIR)/$(TOP).v
	$(MAKE) --no-print-directory grade1200-metal-equivalence-run RTL_FILES="$(g12m_files)" \
	  G12M_EQUIV_NETLIST=$< G12M_EQUIV_STAGES=$(G12M_SYNTH_DIR)/run/stages

grade1200-metal-equivalence-run:
	$(call equivalence,$(G12M_EQUIV_HOME),$(G12M_EQUIV_NETLIST),$(G12M_EQUIV_STAGES))

include grade1200/metal/bench.mk
