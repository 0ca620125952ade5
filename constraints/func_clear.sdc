# ============================================================================
# func_clear.sdc : release 1.7's func mode, with the clear bit's crossing
# ============================================================================

source constraints/func.sdc
source constraints/beat_clear.sdc
