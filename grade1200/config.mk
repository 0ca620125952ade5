# ============================================================================
# config.mk : layout settings of release 1.6
# ============================================================================
# Release 1.6 is laid out as release 1.4 is, in release 1.1's outline and
# pins, at the grade's period. Its own files are the memory clock taps and
# thresholds, both chosen on its own routed layouts.

G12_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(G12_DIR)../lowpower/config.mk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export MEMORY_TAP_LEVELS  = $(G12_DIR)memory_taps.txt

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export MEMORY_CLOCK_FIXES = $(G12_DIR)clock_fixes.txt
