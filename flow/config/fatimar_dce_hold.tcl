# ============================================================================
# fatimar_dce_hold.tcl : top level hold repair after the tree
# ============================================================================

# Timed one corner at a time, R035's routed top missed hold on 2,992
# endpoints at the fast corner (-82.6 ps, TNS -56.0 ns) and by up to -89.7 ps
# at the slow one, mostly at the host and far input ports, the partitions'
# response outputs into the router, scan links and the tracker SRAMs' write
# data. Hold is repaired after the tree in one session a corner, fast first.
# In R036 a 15 ps margin found 10,960 endpoints at the fast corner, and the
# repair stopped at its limit of 10% after 7,649 buffers. The constraints'
# hold uncertainty of 10 ps stands in the checks already, so the margin is
# 5 ps, with room for a fifth of the cells.
set hold_session_margin_ps      5
set hold_session_buffer_percent 20
# The kit's delay cells, about twice a BUFx2's delay for its area, as in the
# partition (R042: 5,635 hold buffers there became 2,778).
set hold_delay_cells            {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Slew, capacitance and setup in the slow corner's session
# ----------------------------------------------------------------------------
# R035's routed top failed the slew limit on 1,627 pins at the slow corner
# (worst 1.595 ns against 0.32) and capacitance on 123 (up to 138.7 fF
# against 92.16, 107 of them at placement repeaters' outputs); 493 of the
# slow pins were placement repeaters' inputs, whose nets ran on M2 and M3 in
# the band above the partitions. Extraction for the partition's patch
# (R037) gave M2 and M3 about 65 ohm/um, where the placement estimate takes
# 32 ohm/um, and the worst nets carried 1.5 times the capacitance that the
# repair on the estimate had allowed. The slow session repairs slew and
# capacitance against wire of 65 ohm/um and 0.19 fF/um (the platform's M2
# figure is 0.185) and with margins; the repair after global routing stays off
# (see fatimar_dce_grt.tcl).
set session_design_corners      {slow}
set session_design_wire_rc      {0.065 0.19}
set session_design_slew_margin  20
set session_design_cap_margin   35
# R038 after the tree missed setup by 142.0 ps on clk_mem (TNS -72.5 ns) and
# 154.9 ps on clk_ctl (TNS -0.65 ns), timed at the slow corner alone; the
# worst clk_ctl path is mostly wire (the response pick into partition 3's
# line_rsp_ready). With structural misses of R015's size gone, setup is
# repaired on the worst half of the violating endpoints in the slow session,
# before hold.
set session_setup_corners       {slow}
set session_setup_tns_percent   50

# ----------------------------------------------------------------------------
# Slow-corner sizing after the last session
# ----------------------------------------------------------------------------
# R044's fast session took clk_ctl from -11.7 to -92.9 ps at the slow corner;
# sizing on every violating endpoint brought it to -31.0 ps in 10 minutes
# and left fast-corner hold at +3.9 ps.
set recover_setup_tns_percent   100
