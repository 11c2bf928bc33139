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
# Port budgets outside the specification's modes
# ----------------------------------------------------------------------------
# The specification budgets the functional ports in func and the scan ports
# in shift. In shift the functional ports keep their func budgets, and in
# func the scan ports keep their shift budgets, so that every port stays
# constrained in both modes.
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.82]
output_ns = [0.0, 0.82]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "far_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mc*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "phase_*"
modes = ["shift"]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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

# The clock pins are driven by the chip's clock distribution.
[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched at placement, through the partitions' own chains"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["request_be", "request_evict_lines", "request_op", "request_write", "head_take", "u_tracker.latched_*"]
reason = "the tracker's lookup results pass clk_mem-low latches that hold across the edge at which the SRAMs write"

[[allow]]
what   = "constant_output"
names  = ["mc*_dn_beat[292]", "mc*_dn_beat[293]", "mc*_dn_beat[294]", "mc*_dn_beat[295]", "mc*_dn_beat[296]",
          "mc*_dn_beat[297]", "mc*_dn_beat[298]", "mc*_dn_beat[299]", "mc*_dn_beat[30*]", "mc*_dn_beat[31*]"]
reason = "down-beat bits 319:292 are reserved zero in both beats of the controller link"
