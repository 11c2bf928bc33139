# ============================================================================
# fatimar_dce_eco.tcl : repair rounds on the routed top
# ============================================================================

# Setup and slew at the slow corner
set eco_slew_margin_percent   10
set eco_setup_margin_ps       5
# Every endpoint that a repair touches may move cells and reroute nets, and
# the top's setup repair on a tenth of its violating endpoints ran for over
# 40 minutes in R015, so each round works on the worst fifth.
set eco_setup_tns_percent     20

# Hold at the fast corner. The constraints' 10 ps hold uncertainty stands in
# the check already.
set eco_hold_margin_ps        2
set eco_hold_buffer_percent   5
