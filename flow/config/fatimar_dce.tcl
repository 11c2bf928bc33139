# ============================================================================
# fatimar_dce.tcl : top level flow settings
# ============================================================================

set top_module          fatimar_dce
set macro_masters       {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
set block_masters       {dce_channel}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set black_boxes         {dce_channel}
# ABC sees every register and SRAM output at time zero. The tracker's cones
# from the SRAM outputs into the mid-cycle registers have about 550 ps once
# the SRAM access and the setup are taken off, and at 700 ps ABC left a
# chain of five OR4 gates in one of them (R020).
set abc_delay_ps        550
set slvt_share_max      0.28

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline follows from the partition's width, the 12 um channels, the
# band between partitions and SRAMs, and the tracker SRAM row. The band
# carries both east-west buses at about half of its derated horizontal
# tracks; at 24 um the first global route of the top overflowed by 131,841
# on the horizontal layers. At 56 um, with the tracker row by mask word, a
# five-iteration probe still left 2,905 (R026), in one column where the
# tracker's logic packs the band below the SRAM row; at 70 um it left 307
# (R029).
set channel_um          12.0
set band_um             70.0
set core_margin_um      2.16
set sram_channel_um     20.0
set sram_gap_um         4.32
set macro_halo_um       2.0
set min_routing_layer   M2
set max_routing_layer   M7
set supply_pin_layer    M7
set edge_pin_layers     {south M5 north M5 west M4 east M4}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# scan_in[0] to scan_in[19] feed the partitions' chains, five each.
set scan_chains         5
set scan_first_port     20
set sync_first_stage    *first_stage*
set scan_last_group     clk_ring

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# R046's route map shows the logic packed at x = 120 to 260 um above the
# partitions, with 1,072 detoured nets there, and the band east of 300 um
# empty. A lower target density spreads the cluster toward the east.
set place_density       0.50
