# ============================================================================
# config.mk : layout settings of release 1.4
# ============================================================================
# Release 1.4 takes the 1.3 base's settings, spares included, and changes
# the clock tree steps for the gated register files and keeps the revision
# ties.

LOWPOWER_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(LOWPOWER_DIR)../spares/config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export POST_FLOORPLAN_TCL    = $(LOWPOWER_DIR)floorplan.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = $(LOWPOWER_DIR)place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL           = $(LOWPOWER_DIR)cts_prepare.tcl
export POST_CTS_TCL          = $(LOWPOWER_DIR)cts_finish.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Thresholds of the memory clock gates and their buffers, on the routed
# layout
export PRE_FINAL_REPORT_TCL  = $(LOWPOWER_DIR)clock_fix.tcl
