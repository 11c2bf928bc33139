# ============================================================================
# fatimar_dce.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/fatimar_dce.limits.toml"
design  = "designs/fatimar_dce.json"
patience = 4

# The layout checks read the routed database. Checks that need no routing can
# run earlier on the placed one, with -D layout=3_place.
[vars]
layout = "6_final"

[files]
synth = "build/fatimar_dce/1_synth.v"
odb   = "build/fatimar_dce/$layout.odb"
gds   = "build/fatimar_dce/$layout.gds"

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
what   = "constant_output"
names  = ["mc*_dn_beat[292]", "mc*_dn_beat[293]", "mc*_dn_beat[294]", "mc*_dn_beat[295]", "mc*_dn_beat[296]",
          "mc*_dn_beat[297]", "mc*_dn_beat[298]", "mc*_dn_beat[299]", "mc*_dn_beat[30*]", "mc*_dn_beat[31*]"]
reason = "down-beat bits 319:292 are reserved zero in both beats of the controller link"

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# clk_ctl and clk_far are generated from clk_mem at the dividers, so only
# clk_ring and the reset pins cross into another domain at this level. The
# partitions' own crossings are judged in their configuration.

# Register ring
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.acknowledge_toggle_reg", "u_ring_node.request_toggle_reg"]
reason = "the ring node's request toggle passes a two-flop synchronizer into clk_ctl, and its acknowledge toggle one into clk_ring"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.status_hold[*]_reg"]
to     = ["u_ring_node.status_snapshot[*]_reg"]
reason = "status_hold is loaded in clk_ctl only on a new request, and clk_ring takes it only once the synchronized acknowledge matches its request toggle, so the word is stable when it is captured"

# Reset pins
[[crossing]]
scheme = "reset"
from   = ["rst_mem_n"]
to     = ["u_clock_reset.u_sync_mem.first_stage_reg", "u_clock_reset.u_sync_mem.synced_reset_n_reg"]
reason = "rst_mem_n asserts the mem reset asynchronously and is released through the two-flop synchronizer on clk_mem"

[[crossing]]
scheme = "reset"
from   = ["rst_ctl_n"]
to     = ["u_clock_reset.u_sync_ctl.first_stage_reg", "u_clock_reset.u_sync_ctl.synced_reset_n_reg"]
reason = "rst_ctl_n, together with the divider reset, clears the ctl synchronizer asynchronously, which releases it on clk_ctl edges"

[[crossing]]
scheme = "reset"
from   = ["rst_far_n"]
to     = ["u_clock_reset.u_sync_far.first_stage_reg", "u_clock_reset.u_sync_far.synced_reset_n_reg"]
reason = "rst_far_n, together with the divider reset, clears the far synchronizer asynchronously, which releases it on clk_far edges"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_clock_reset.u_sync_ring.first_stage_reg", "u_clock_reset.u_sync_ring.synced_reset_n_reg"]
reason = "rst_ring_n resets the ring domain alone and is released through the two-flop synchronizer on clk_ring"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------
# Activity is taken from the workload's steady window on all four channels,
# between the markers that the testbench prints, so that warm-up and drain
# do not dilute it.
#
# No feed points are given, so each rail is fed over its M7 supply pins. The
# top's 2.0% share counts from those pins inward (Fatimar-DCE integration
# notes, section 5), and the expander's M8 and M9 grid and bumps above them
# belong to the chip. Bumps placed directly on M7 would charge the chip's
# spreading to this level.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
