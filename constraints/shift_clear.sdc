# ============================================================================
# shift_clear.sdc : release 1.7's shift mode, with the clear bit's crossing
# ============================================================================

source constraints/shift.sdc
source constraints/beat_clear.sdc
