# ============================================================================
# capture.sdc : scan capture at 20 MHz on both clocks
# ============================================================================

set sdc_mode capture
source constraints/haugesund_demod.sdc
