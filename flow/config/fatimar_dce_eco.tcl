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

# SRAM clock pins in the setup round: one BUFx4f_ASAP7_75t_L stage between
# the last delay stage of an SRAM's branch and its pin adds about 15.5 ps at
# the slow corner (R049 routed: the branches' lightly loaded stages 15.4 to
# 15.5 ps each).
set eco_sram_stage_ps         15.5
