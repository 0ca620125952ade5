# ============================================================================
# config.mk : layout settings of the release 1.3 base
# ============================================================================
# The base takes the 1 GHz grade's settings and adds the spare step.

SPARES_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(SPARES_DIR)../grade/config.mk

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The chains as stitched are kept, so that the spare step can add its flops
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SPARES_DIR)stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(SPARES_DIR)insert.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Threshold of listed register files' own clock buffers, on the routed layout
export PRE_FINAL_REPORT_TCL          = $(SPARES_DIR)clock_fix.tcl
