# ============================================================================
# layout.mk : router reports under its own command names
# ============================================================================

# $(call register_copies,STAGE,REPORT) lists each register copy and its
# register, and what became of every register output
register_copies = $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath tools/register_copies.tcl) \
  REGISTER_STAGE=$(1) REGISTER_REPORT=$(abspath $(2)) RUN_LOG_NAME_STEM=register_copies_$(1)
