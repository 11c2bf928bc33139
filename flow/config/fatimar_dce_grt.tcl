# ============================================================================
# fatimar_dce_grt.tcl : top level settings read by the global route stage only
# ============================================================================

# In R029 the electrical repair after global routing (68,137 nets) ran for
# over 50 minutes without a report: each repeater routed its nets again
# incrementally, and every sample of the session stood in the global router
# (check2DEdgesUsage, maze routing, congestion history). The repairs after
# placement and after the tree leave 13 slew violations on placement
# parasitics (R029), so the top's global route stage runs without this
# step. R039's global routes then left 660 slew violations at the slow
# corner (up to 2.28 ns, placement repeaters on detours above the
# partitions). The same repair in a session of its own (grt_repair.tcl),
# with the router in incremental mode before the first repeater goes in,
# took three minutes on R039's global routes: 977 buffers in 515 nets and
# 113 cells resized, and 6 violations left (a clock net and the scan_mode
# net); setup at the slow corner went from -296.5 to -137.8 ps on clk_mem
# and from -225.0 to -91.3 ps on clk_ctl.
set grt_repair_design 0
set grt_session_slew_margin 10
set grt_session_cap_margin  10

# Layer assignment that weighs each layer's resistance. R029's global routes
# put chains of BUFx3 repeaters in the band above the partitions on M2 and M3
# for 70 um and more (slews up to 1.46 ns). Routed again from R029's tree
# database with this option (slow corner alone, the guides' parasitics), slew
# violations fell from 1,667 to 840, and setup went from -464.6 to -444.5 ps on
# clk_ctl, -408.1 to -258.2 ps on clk_mem and -337.7 to -198.8 ps on
# clk_result (TNS -262 to -105 ns over the three), for 48 minutes of global
# routing at 4 threads against 37 at 8.
set grt_extra_args {-resistance_aware}

# Clock leaves measured again on the global routes. Detours in the band put
# whole subtrees up to 190 ps late in R046 (hold -135.7 ps, setup -223.3 ps on
# clk_mem). Levelled to their median there, taking out delay stages that the
# tree had put in, hold came to -14.1 ps and clk_mem setup to -123.0 ps.
set grt_relevel_percentile 50

# ----------------------------------------------------------------------------
# Timing sessions on the global routes (grt_session.tcl)
# ----------------------------------------------------------------------------
# R046 lost 4 to 170 ps per clock group between the relevelled global routes
# and the extracted detailed routes, most of it on the wide selects whose
# repeaters the placement sized for shorter wires; the routed repair round's
# sizing alone took 116 ps off its worst path. The margin keeps part of that
# loss in hand before detailed routing.
set grt_setup_margin_ps       10
set grt_setup_tns_percent     50
set grt_hold_margin_ps        2
set grt_hold_buffer_percent   5
