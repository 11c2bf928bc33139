# ============================================================================
# fatimar_dce.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/fatimar_dce.limits.toml"
design  = "designs/fatimar_dce.json"
patience = 4

[files]
synth = "build/fatimar_dce/1_synth.v"
odb   = "build/fatimar_dce/6_final.odb"
gds   = "build/fatimar_dce/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fatimar_dce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fatimar_dce_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]

[[macro]]
name = "dce_channel"
lef  = "build/dce_channel/dce_channel.lef"
gds  = "build/dce_channel/6_final.gds"
lib  = { slow = "build/dce_channel/dce_channel_slow.lib", typical = "build/dce_channel/dce_channel_typical.lib", fast = "build/dce_channel/dce_channel_fast.lib" }
