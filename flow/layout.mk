# ============================================================================
# layout.mk : layout targets from netlist to GDS
# ============================================================================

LAYOUT_HOME     ?= build/flow
LAYOUT_NETLIST  ?= build/synth/spmv_engine.v
LAYOUT_SDC      ?= constraints/flow.sdc
LAYOUT_THREADS  ?= 8
LAYOUT_CONFIG   ?= flow/config.mk
# The floorplan script sizes the die from the netlist and writes the pin
# order, unless a grade keeps an earlier die (--die)
FLOORPLAN_ARGS  ?= --pin-order flow/pin_order.txt
# Scripts and settings of a grade's own, beside the shared ones
LAYOUT_EXTRA_SOURCES ?=
FLOORPLAN_DIR    = $(LAYOUT_HOME)/floorplan
LAYOUT_RESULTS   = $(LAYOUT_HOME)/results/asap7/spmv_engine/base
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7

include tools/layout.mk

# The stock list without SDFH, so that scan flops can be resized, and
# without the flop that has no scan twin
LAYOUT_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# The netlist and SDC come from synthesis: the stock flow takes them as
# its own first results and is told never to remake them. It runs one job at
# a time even under make -j, because some of its targets (do-gds) name their
# steps as goals in the order they must run.
LAYOUT_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
  WORK_HOME=$(abspath $(LAYOUT_HOME)) \
  FLOORPLAN_DIR=$(abspath $(FLOORPLAN_DIR)) \
  LAYOUT_NETLIST=$(abspath $(LAYOUT_NETLIST)) \
  LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(LAYOUT_THREADS) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.v \
  -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.sdc

.PHONY: floorplan place cts grt route finish placed-def placed-netlist
.PHONY: layout-image check-floorplan power-sources timing-report register-copies

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Everything the layout reads. A change of content, not of date, clears the
# saved stages, so that the next target runs again from the floorplan. The
# stock flow's first database and its constraints go too, since they are
# made from the constraints, which the flow is told never to remake.
LAYOUT_SOURCES = $(LAYOUT_NETLIST) $(LAYOUT_SDC) constraints/common.sdc flow/config.mk flow/pin_order.txt \
                 $(sort $(wildcard flow/*.tcl flow/*.py)) tools/layout.mk tools/place_settings.tcl \
                 $(filter-out flow/config.mk,$(LAYOUT_CONFIG)) $(LAYOUT_EXTRA_SOURCES)

$(LAYOUT_HOME)/inputs.sha: $(LAYOUT_NETLIST) FORCE
	@mkdir -p $(@D)
	@{ echo '$(LAYOUT_DONT_USE) $(CORE_PERIOD_PS) $(FLOORPLAN_ARGS)'; sha256sum $(LAYOUT_SOURCES); } | sha256sum > $@.$$$$ && \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else \
	  if [ -f $@ ]; then echo "layout inputs changed: saved stages cleared"; \
	    rm -f $(LAYOUT_RESULTS)/1_synth.* $(LAYOUT_RESULTS)/[2-6]_* $(FLOORPLAN_DIR)/outline.mk; fi; \
	  mv $@.$$$$ $@; fi

# A new outline invalidates every stage from the floorplan on
$(FLOORPLAN_DIR)/outline.mk: $(LAYOUT_HOME)/inputs.sha
	python3 flow/floorplan.py --netlist $(LAYOUT_NETLIST) \
	  --platform $(PLATFORM_DIR) --out $(FLOORPLAN_DIR) $(FLOORPLAN_ARGS)
	rm -f $(LAYOUT_RESULTS)/2_1_floorplan.odb

# The stock flow goes by dates, so its first results are copied only when
# their contents change.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(LAYOUT_RESULTS)
	$(call publish,$<,$@)

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	mkdir -p $(LAYOUT_RESULTS)
	$(call publish,$<,$@)

LAYOUT_INPUTS = $(FLOORPLAN_DIR)/outline.mk \
                $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc

# ----------------------------------------------------------------------------
# Stages, each saved as a database
# ----------------------------------------------------------------------------

floorplan: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) floorplan

place: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) place

cts: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) cts

grt: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) grt

route: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) route

finish: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) finish

# ----------------------------------------------------------------------------
# Views and checks
# ----------------------------------------------------------------------------

STAGE ?= 3_place

placed-def placed-netlist: place
	LAYOUT_RESULTS=$(LAYOUT_RESULTS) LAYOUT_HOME=$(LAYOUT_HOME) $(OPENROAD_EXE) -no_init -exit -threads $(LAYOUT_THREADS) \
	  -log $(LAYOUT_HOME)/export_placed.log flow/export_view.tcl \
	  || { echo "export of the placed view failed"; exit 1; }

# Registers copied from placed timing, as make register-copies STAGE=6_final
register-copies: $(LAYOUT_INPUTS)
	$(call register_copies,$(STAGE),$(LAYOUT_HOME)/register_copies_$(STAGE).txt)

# Slack and worst paths of one saved stage, as make timing-report STAGE=4_cts
timing-report: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) \
	  REPORT_STAGE=$(STAGE) RUN_LOG_NAME_STEM=timing_$(STAGE)

check-floorplan: placed-def
	python3 scripts/check_floorplan.py --def $(LAYOUT_HOME)/placed.def \
	  --config flow/config.mk --outline $(FLOORPLAN_DIR)/outline.mk \
	  --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)

# Bump feed points, written for sign-off's drop analysis
POWER_SOURCES_FILE ?= flow/power_sources.toml
power-sources: floorplan
	LAYOUT_RESULTS=$(LAYOUT_RESULTS) POWER_SOURCES=$(POWER_SOURCES_FILE) $(OPENROAD_EXE) -no_init -exit -log $(LAYOUT_HOME)/power_sources.log \
	  flow/power_sources.tcl

# The picture is drawn by the open viewer from a DEF, since it cannot read
# the layout database
LAYOUT_VIEW  ?= $(LAYOUT_HOME)/final.def
LAYOUT_IMAGE ?= doc/layout.png
layout-image: final-def
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(abspath $(LAYOUT_VIEW)) \
	  LAYOUT_IMAGE=$(abspath $(LAYOUT_IMAGE)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/layout_image.tcl

# ----------------------------------------------------------------------------
# Unit picture
# ----------------------------------------------------------------------------

# Placed cells coloured by unit, from the routed DEF. The run name is
# printed in the picture's caption.
UNIT_VIEW       ?= $(LAYOUT_RESULTS)/6_final.def
UNIT_IMAGE      ?= doc/floorplan.png
UNIT_IMAGE_RUN  ?= L5-f4
UNIT_IMAGE_ARGS ?=
UNIT_LEFS        = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: unit-image
unit-image:
	python3 scripts/unit_image.py --def $(UNIT_VIEW) --run $(UNIT_IMAGE_RUN) \
	  --out $(UNIT_IMAGE) $(addprefix --lef ,$(UNIT_LEFS)) $(UNIT_IMAGE_ARGS)
