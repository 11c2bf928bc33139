# ============================================================================
# dce_channel.toml : sign-off configuration of the channel partition
# ============================================================================

include = "signoff/dce_channel.limits.toml"
design  = "designs/dce_channel.json"
patience = 2

# clk_ctl is the top's divide-by-two of clk_mem, so the two keep one phase.
related_clocks = [["clk_mem", "clk_ctl"]]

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
input_ns = [0.01, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "line_*"
input_ns = [0.01, 0.8]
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

# The clock pins are driven by the top's clock branches.
[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_L"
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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched at placement"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["mc_dn_beat[292]", "mc_dn_beat[293]", "mc_dn_beat[294]", "mc_dn_beat[295]", "mc_dn_beat[296]",
          "mc_dn_beat[297]", "mc_dn_beat[298]", "mc_dn_beat[299]", "mc_dn_beat[30*]", "mc_dn_beat[31*]"]
reason = "down-beat bits 319:292 are reserved zero in both beats of the controller link"

[[allow]]
what   = "unread_input"
names  = ["mc_up_beat[264]", "mc_up_beat[265]", "mc_up_beat[266]", "mc_up_beat[267]", "mc_up_beat[268]",
          "mc_up_beat[269]", "mc_up_beat[27*]", "mc_up_beat[28*]", "mc_up_beat[29*]", "mc_up_beat[30*]",
          "mc_up_beat[31*]", "scan_mode"]
reason = "up-beat bits 319:264 are reserved zero in both beats; the partition has no test mux, so scan_mode only passes through for a common scan interface"

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.acknowledge_toggle_reg", "u_ring_node.request_toggle_reg"]
reason = "the ring node's request and acknowledge toggles pass two-flop synchronizers between clk_ring and clk_mem"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.status_hold[*]_reg"]
to     = ["u_ring_node.status_snapshot[*]_reg"]
reason = "the status word is held while the synchronized acknowledge toggle, once it matches the request, enables its capture in clk_ring"

[[crossing]]
scheme = "reset"
from   = ["ctl_rst_n"]
to     = ["u_gearbox_up.u_ctl_sync.first_stage_reg"]
reason = "the control reset is synchronized into clk_mem for the up path's state"

[[crossing]]
scheme = "other"
from   = ["ctl_rst_n"]
reason = "ctl_rst_n leaves the top's clk_ctl reset synchronizer, so it changes on clk_ctl edges; the partition uses it as the synchronous reset of its clk_ctl registers and to open the response gate in reset"
