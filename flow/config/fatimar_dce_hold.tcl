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
