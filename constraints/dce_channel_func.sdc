# ============================================================================
# dce_channel_func.sdc : channel partition constraints, functional mode
# ============================================================================

set ::sdc_mode func
source constraints/dce_channel.sdc
