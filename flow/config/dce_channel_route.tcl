# ============================================================================
# dce_channel_route.tcl : channel partition clock tree and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers keep the insertion short; the SLVT share is left to the data paths.
set cts_root_buffer     BUFx16f_ASAP7_75t_L
set cts_buffers         {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size    20
set cts_cluster_diameter 40
set cts_extra_args      {}
set hold_margin_ps      10

# Every input port has a zero hold budget against the mean clock arrival,
# and scan links join registers on different gated branches, so hold repair
# needs more buffers than the default fifth of the cell count.
set hold_buffer_percent 45
# A delay cell gives about 2.6 times a BUFx2's delay for 1.4 times its area
# (HB4xp67, 34 ps at the fast corner), so hold takes fewer cells.
set hold_delay_cells    {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}

# clk_mem and clk_ctl registers cross every cycle, so their trees are made
# level at the root; a root stage adds about 20 ps.
set balanced_clocks     {clk_mem clk_ctl}
set root_delay_buffer   BUFx4f_ASAP7_75t_L
set root_stage_ps       20
set root_stage_limit    8
set clock_source_registers {}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustments   {M2 0.45 M3 0.30 M4 0.20 M5 0.15 M6 0.15}
set antenna_iterations  5
set route_end_iteration 64
set port_buffer_cell    BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Repair on the routed level
# ----------------------------------------------------------------------------
# In R013 the reroute after the repair left 18 pins up to 16 ps over the slew
# limit and six output paths 28 ps short; with these margins R016 left one
# path 2 ps short. A fanout limit of 32 in the repair (R017) split 312 nets
# and cost 80 ps after the reroute, so there is none.
set eco_slew_margin_percent 10
set eco_setup_margin_ps     30
