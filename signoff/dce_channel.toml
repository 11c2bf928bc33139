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

# ----------------------------------------------------------------------------
# Memories of the top, simulated around the partition by the top's bench
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]
