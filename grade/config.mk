# ============================================================================
# config.mk : layout settings of the 1 GHz grade
# ============================================================================
# The grade takes release 1.1's settings and changes only what its plan in
# the specification (section 19) gives a reason for.

GRADE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)../flow/config.mk

# ----------------------------------------------------------------------------
# Thresholds
# ----------------------------------------------------------------------------

# Synthesis reads SLVT beside LVT and RVT, so the layout reads all three.
# LVT, named first, gives the clock buffers, taps and ties.
export ASAP7_USE_VT         = LVT RVT SLVT
