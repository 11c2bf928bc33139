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
# Port budgets of the partition
# ----------------------------------------------------------------------------
# Derived from the top's budgets in the specification's timing section: the
# controller pins of the top sit 12 um below the partition's and add a port
# buffer (20 ps); the line bus crosses half the top to the router's midway
# register; reset and phase leave the clock and reset unit at the top's centre.
[[timing.port]]
name = "mc*"
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "line_*"
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mem_*"
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ctl_rst_n"
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# In func the scan ports carry nothing, and a short budget keeps them constrained.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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
