# ============================================================================
# place_settings.tcl : router settings kept in the placed design
# ============================================================================

# Register copies
# Late registers with far loads are copied from placed timing and their
# loads shared out by place. "any" takes the lanes' operand registers too,
# which have no reset.
set_opt_config -copy_registers any
