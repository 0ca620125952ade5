# ============================================================================
# config.mk : layout settings of release 1.5
# ============================================================================
# Release 1.5 is laid out as release 1.4 is, in the outline that the
# floorplan script sizes from its own synthesis. The spare count follows the
# die, and only the memory clock thresholds and buffers are its own.

COMPACT_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(COMPACT_DIR)../lowpower/config.mk

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The spare plan's count holds for release 1.1's die, which make passes in
# here, and the spare step scales it to this die's area
export SPARE_PLAN_DIE_NM

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The smaller tree has one level of buffers below its root net, so each
# memory's gates hang on that net, and only the buffer between sets their
# arrival. Its SLVT twins are offered beside the tree's LVT buffers.
export MEMORY_TAP_BUFFERS = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
                            BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export MEMORY_CLOCK_FIXES = $(COMPACT_DIR)clock_fixes.txt
