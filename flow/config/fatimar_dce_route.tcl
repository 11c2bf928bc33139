# ============================================================================
# fatimar_dce_route.tcl : top level clock tree and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# SLVT buffers: with LVT ones the top's registers came out at a mean of
# 760 ps from the clk_mem pin (R040), with these at 645 ps (R043).
set cts_root_buffer     BUFx16f_ASAP7_75t_SL
set cts_buffers         {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_cluster_size    20
set cts_cluster_diameter 40
# The tree builder's latency balancing finds no timing paths to the
# divided clocks' sinks behind the test muxes, and pads the trees with
# chains of delay buffers (2 ns of insertion in a first build); it also pads
# every path to the partitions' insertion. Both are off, and the clocks and
# partition pins are levelled below.
set cts_extra_args      {-no_insertion_delay -delay_buffer_derate 0}
set hold_margin_ps      10
# In R015 the take paths into the host port's clock gates missed by about
# 550 ps after the tree, which no sizing mends, and setup repair on a tenth
# of the violating endpoints had not ended after 40 minutes. The top repairs
# slew and capacitance only until its structural misses are gone.
set setup_repair_tns_percent 0
# In R018 hold after the tree missed on 6,460 endpoints by up to 205 ps,
# between clk_ctl and clk_far registers whose leaves lay up to 320 ps apart,
# and the repair had not passed its first report after 40 minutes. R023's
# levelled tree, timed one corner at a time, missed by up to 127 ps within
# the ring node and 90 ps (slow) on over 1,250 clk_ctl endpoints, the worst
# of them on the partitions' response chain (see block_clock_targets). What
# is left is repaired once, on the global routes' parasitics, with at most 2%
# of the cells. After R026's tree and its repair, with both corners loaded,
# hold missed by 147 ps with -137 ns of TNS on clk_ctl, which 2% of the cells
# cannot mend, so the top is routed without hold repair once more.
set hold_buffer_percent 0
set hold_repair_stages  {grt}

# Leaves of these clocks that are earlier than the given percentile of the
# clock's leaves by more than half a stage get delay stages at their driver.
# A leaf can only be delayed, so the leaves above the target stay where the
# tree put them: at the median, R018 left half of them up to 100 ps above.
# The 90th percentile cost clk_ctl 57 ps of insertion over the median, the
# 75th 34 ps. A BUFx4f stage with one BUFx4f load takes 15 to 19 ps at the
# slow corner.
set leaf_level_clocks     {clk_mem clk_ctl clk_far}
set leaf_stage_ps         17
set leaf_level_percentile 75
set leaf_level_rounds     6
set leaf_trim_rounds      2
set leaf_drive_buffer     BUFx8_ASAP7_75t_SL
set leaf_drive_loads      6

# The divided clocks leave a divider register and the test mux, so clk_mem
# is delayed at its root until the three trees are level.
set balanced_clocks     {clk_mem clk_ctl clk_far}
set root_delay_buffer   BUFx4f_ASAP7_75t_L
set root_stage_ps       20
set root_stage_limit    40

# The dividers take clk_mem ahead of its root delay.
set clock_source_registers {u_clock_reset.u_divide_ctl.divided_clock_reg u_clock_reset.u_divide_far.divided_clock_reg}

# The test muxes' clk_mem inputs tap the root stages (tap_test_clock_inputs
# in cts_top.tcl): five stages of 15 to 18 ps stand for the SLVT divider's
# clock to output and its inverter, about 80 ps at the slow corner.
set test_clock_inputs     {u_clock_reset.u_mux_ctl.u_mux/B1 u_clock_reset.u_mux_far.u_mux/B1}
set test_clock_tap_stages 5

# Divided clock sources
# The LVT divider took 103 ps from clock to output at the slow corner, with
# an INVx8 as its load (R044), ahead of every divided register. The SLVT
# one with a small inverter takes about 70 ps.
set clock_divider_cell    DFFASRHQNx1_ASAP7_75t_SL
set clock_source_inverter INVx3_ASAP7_75t_SL
set clock_source_buffer   BUFx8_ASAP7_75t_SL
set clock_source_mux      AO22x2_ASAP7_75t_SL

# Clock gates of the top, resized before the tree
set clock_gate_cells    {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_SL}

# Partition registers see clk_mem and clk_ctl at the controllers' 595 ps,
# level with each other; the partition's own share comes from its report.
# A pin that cannot be reached that early moves its partner with it.
set block_clock_targets {clk_mem clk_mem 595 clk_ctl clk_ctl 595}

# SRAM clock pins lead the clk_ctl registers of their unit.
set sram_clock_lead_ps  75
# An SRAM taps a tree buffer at least this much earlier than its target,
# through a driver of its own. Those on clk_mem tap a trunk after the root
# stages instead.
set sram_tap_early_ps   60
set sram_trunk_cell     BUFx16f_ASAP7_75t_SL
# The trunk taps the latest root stage at least this much before the SRAMs'
# target, for the branch repeaters and a few delay stages. A BUFx16f step of
# 80 um takes 40 to 45 ps, so the farthest mask SRAM, 325 um from the
# trunk, needs about 220 ps (R046's placement). At 250 ps the two farthest
# mask SRAMs led by 26 and 27 ps against the others' 54 to 72 ps (R047), so
# the reserve takes 50 ps more.
set sram_trunk_reserve_ps 300

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustments   {M2 0.45 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.15}
set antenna_iterations  5
set route_end_iteration 64
# The top is routed once, with its port buffers placed before global routing.
set routed_repair       0
set port_buffer_stage   grt
set port_buffer_cell    BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock entry and partition clock pins
# ----------------------------------------------------------------------------
# The dividers and test muxes stand where clk_mem leaves its channel, behind
# a strong buffer; each divided clock leaves its mux through another.
set clock_entry_port    clk_mem
set clock_entry_cells   {u_clock_reset.u_divide_* u_clock_reset.u_mux_*}
set clock_entry_buffer  BUFx16f_ASAP7_75t_SL
# Each partition clock pin gets a branch of its own from its clock's source,
# with a repeater every step.
set block_pin_source    BUFx16f_ASAP7_75t_SL
set block_pin_driver    BUFx16f_ASAP7_75t_SL
set block_pin_step_um   80
