# ============================================================================
# config.mk : layout settings of release 1.6
# ============================================================================
# Release 1.6 is laid out as release 1.4 is, in release 1.1's outline and
# pins, at the grade's period. Only the memory clock thresholds, chosen by
# the search on its own layout, are its own.

G12_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(G12_DIR)../lowpower/config.mk
