# ============================================================================
# dce_channel_shift.sdc : channel partition constraints, scan shift mode
# ============================================================================

set ::sdc_mode shift
source constraints/dce_channel.sdc
