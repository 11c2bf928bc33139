# ============================================================================
# dce_channel.toml : sign-off configuration of the channel partition
# ============================================================================

include = "signoff/dce_channel.limits.toml"
design  = "designs/dce_channel.json"
patience = 2

[files]
synth = "build/dce_channel/1_synth.v"
odb   = "build/dce_channel/6_final.odb"
gds   = "build/dce_channel/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dce_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dce_channel_shift.sdc"]
