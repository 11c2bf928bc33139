# ============================================================================
# dce_channel.tcl : channel partition flow settings
# ============================================================================

set top_module          dce_channel
set macro_masters       {}
set block_masters       {}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set black_boxes         {}
set abc_delay_ps        700
set slvt_share_max      0.28

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization         0.52
set aspect_ratio        0.5
set die_size_um         {133.65 68.04}
set core_margin_um      1.08
set min_routing_layer   M2
set max_routing_layer   M6
set supply_pin_layer    M6
set edge_pin_layers     {south M5 north M5 west M4 east M4}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains         5
set scan_first_port     0
set sync_first_stage    *first_stage*
set scan_last_group     clk_ring

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.60
