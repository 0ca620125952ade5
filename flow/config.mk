# ============================================================================
# config.mk : layout settings for spmv_engine, by flow stage
# ============================================================================

FLOW_DIR       := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

export DESIGN_NAME          = spmv_engine
export DESIGN_NICKNAME      = spmv_engine
export PLATFORM             = asap7

export SYNTH_NETLIST_FILES  = $(LAYOUT_NETLIST)
export SDC_FILE             = $(LAYOUT_SDC)
export FLOW_SDC_SOURCE      = $(LAYOUT_SDC)

# Flops and clock buffers come from the first threshold listed
export ASAP7_USE_VT        ?= LVT RVT
export CORNER               = WC
export CORNERS              = slow fast
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)parasitics.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline, macro keep-out, macro and pin positions come from floorplan.py
include $(FLOORPLAN_DIR)/outline.mk

export MACRO_PLACEMENT_TCL  = $(FLOORPLAN_DIR)/macros.tcl
export IO_CONSTRAINTS       = $(FLOORPLAN_DIR)/pins.tcl
export PDN_TCL              = $(FLOW_DIR)pdn.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)scan_replace.tcl
export REMOVE_ABC_BUFFERS   = 0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)../tools/place_settings.tcl
export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS    = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL          = $(FLOW_DIR)cts_prepare.tcl
export POST_CTS_TCL         = $(FLOW_DIR)cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST         = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export HOLD_SLACK_MARGIN    = 15
export SETUP_SLACK_MARGIN   = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(FLOW_DIR)final_timing.tcl

# The register-file abstract has no layout of its own
export GDS_ALLOW_EMPTY      = fakeregfile.*
