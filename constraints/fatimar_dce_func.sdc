# ============================================================================
# fatimar_dce_func.sdc : top level constraints, functional mode
# ============================================================================

set ::sdc_mode func
source constraints/fatimar_dce.sdc
