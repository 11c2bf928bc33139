# ============================================================================
# fatimar_dce_shift.sdc : top level constraints, scan shift mode
# ============================================================================

set ::sdc_mode shift
source constraints/fatimar_dce.sdc
