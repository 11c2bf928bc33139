# ============================================================================
# dce_channel.sdc : channel partition constraints, all modes
# ============================================================================

# Times in ps and capacitances in fF, as in the ASAP7 Liberty. The mode is
# func, shift, or flow (func clocks with scan_en left free, so that shift
# paths get hold repair during implementation).
if {![info exists ::sdc_mode]} {
    set ::sdc_mode func
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# clk_ctl is the top's divide-by-two of clk_mem, so its rising edges fall on
# every other clk_mem rising edge from time zero, as at the top level.
if {$::sdc_mode eq "shift"} {
    create_clock -name clk_mem  -period 10000 [get_ports clk_mem]
    create_clock -name clk_ctl  -period 10000 [get_ports clk_ctl]
    create_clock -name clk_ring -period 10000 [get_ports clk_ring]
    set_clock_uncertainty -setup 300 [all_clocks]
    set_clock_uncertainty -hold  10  [all_clocks]
} else {
    create_clock -name clk_mem  -period 909   [get_ports clk_mem]
    create_clock -name clk_ctl  -period 1818 -waveform {0 909} [get_ports clk_ctl]
    create_clock -name clk_ring -period 10000 [get_ports clk_ring]
    set_clock_uncertainty -setup 30  [get_clocks clk_mem]
    set_clock_uncertainty -setup 55  [get_clocks clk_ctl]
    set_clock_uncertainty -setup 300 [get_clocks clk_ring]
    set_clock_uncertainty -hold  10  [all_clocks]
    set_clock_uncertainty -setup 55 -from [get_clocks clk_mem] -to [get_clocks clk_ctl]
    set_clock_uncertainty -setup 55 -from [get_clocks clk_ctl] -to [get_clocks clk_mem]
}

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# clk_ring is asynchronous to clk_mem. Every crossing goes through the ring
# node's synchronized request and acknowledge, so each path is bounded to
# 1.8 ns for the synchronizer's settling time and has no hold check.
set_max_delay 1800 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_mem]
set_max_delay 1800 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_ring]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en opens the clock gates and selects the scan inputs of every flop.
if {$::sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} elseif {$::sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# The top drives each clock pin from a strong branch repeater, not a data
# driver. A weak one here added about 40 ps to clk_ctl's insertion, which
# the tree then matched on clk_mem with root delay.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_mem clk_ctl clk_ring}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_mode and scan_en are constant in func and shift, and the zero delay
# only keeps them constrained. The flow mode leaves scan_en free, so that the
# shift paths are timed beside the functional ones, but times nothing from
# it: the enable settles over many test clock cycles.
set outside [at_mean_arrival clk_mem]
set_input_delay {*}$outside 0 [get_ports {scan_mode scan_en}]
if {$::sdc_mode eq "flow"} {
    set_false_path -from [get_ports scan_en]
}

# The clk_ring chain is the last one (scan_in[4] to scan_out[4]) and counts
# from clk_ring; the others count from clk_mem, which also drives clk_ctl in
# shift. Outside shift the chains carry nothing, and the 100 ps budgets
# only keep the scan ports constrained.
set mem_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set mem_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_outside [at_mean_arrival clk_ring]
if {$::sdc_mode eq "shift"} {
    set_input_delay  {*}$outside      -max 4000 $mem_scan_in
    set_input_delay  {*}$outside      -min 0    $mem_scan_in
    set_output_delay {*}$outside      -max 4000 $mem_scan_out
    set_output_delay {*}$outside      -min 0    $mem_scan_out
    set_input_delay  {*}$ring_outside -max 4000 [get_ports {scan_in[4]}]
    set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[4]}]
    set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[4]}]
    set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[4]}]
} else {
    set_input_delay  {*}$outside -max 100 $mem_scan_in
    set_input_delay  {*}$outside -min 0   $mem_scan_in
    set_output_delay {*}$outside -max 100 $mem_scan_out
    set_output_delay {*}$outside -min 0   $mem_scan_out
    set_input_delay  {*}$ring_outside -max 100 [get_ports {scan_in[4]}]
    set_input_delay  {*}$ring_outside -min 0   [get_ports {scan_in[4]}]
    set_output_delay {*}$ring_outside -max 100 [get_ports {scan_out[4]}]
    set_output_delay {*}$ring_outside -min 0   [get_ports {scan_out[4]}]
}

# ----------------------------------------------------------------------------
# clk_mem ports
# ----------------------------------------------------------------------------
# The top's controller pins sit 12 um below these and add a port buffer, so
# the partition's budget is the top's 590 ps plus 20 ps. The same buffer
# (BUFx4f, 10.6 ps at the fast corner, less 5% OCV) sets the minimum.
set outside [at_mean_arrival clk_mem]
set mc_inputs  [get_ports {mc_dn_credit mc_up_valid mc_up_beat*}]
set mc_outputs [get_ports {mc_dn_valid mc_dn_beat* mc_dn_mask* mc_up_credit}]
set_input_delay  {*}$outside -max 610 $mc_inputs
set_input_delay  {*}$outside -min 10  $mc_inputs
set_output_delay {*}$outside -max 610 $mc_outputs
set_output_delay {*}$outside -min 0   $mc_outputs

# mem_phase and mem_rst_n leave registers of the clock and reset unit, which
# stands up to 280 um away at the top's centre.
set_input_delay  {*}$outside -max 450 [get_ports {mem_phase mem_rst_n}]
set_input_delay  {*}$outside -min 0   [get_ports {mem_phase mem_rst_n}]

# mem_rst_n gates mc_dn_valid and mc_up_credit directly. Its assertion is
# asynchronous (the controllers are in the same reset), and its release
# cannot change either output, whose register is held low by the synchronous
# reset, so the through path is only bounded.
set_max_delay 1800 -ignore_clock_latency -from [get_ports mem_rst_n] -to [get_ports {mc_dn_valid mc_up_credit}]
set_false_path -hold -from [get_ports mem_rst_n] -to [get_ports {mc_dn_valid mc_up_credit}]

# ----------------------------------------------------------------------------
# clk_ctl ports
# ----------------------------------------------------------------------------
# The router's output registers stand midway along the top's request bus,
# up to 280 um from the far partition's pins. 800 ps covers their clock to
# output, that wire and 100 ps of skew between levels, and leaves 963 ps
# inside for the line request and response registers behind the pins.
# The minimum is the router register's clock to output at the fast corner
# (28 ps, less 5% OCV) less 15 ps by which the top's leaves may precede
# the partition's mean arrival.
set outside [at_mean_arrival clk_ctl]
set line_inputs  [get_ports {line_req_valid line_req_op* line_req_addr* line_req_data* line_req_be* line_req_id* line_req_entry* line_rsp_ready}]
set line_outputs [get_ports {line_req_ready line_rsp_valid line_rsp_kind* line_rsp_data* line_rsp_be* line_rsp_id* line_rsp_entry* line_rsp_error}]
set_input_delay  {*}$outside -max 800 $line_inputs
set_input_delay  {*}$outside -min 10  $line_inputs
set_output_delay {*}$outside -max 800 $line_outputs
set_output_delay {*}$outside -min 0   $line_outputs

set_input_delay  {*}$outside -max 450 [get_ports ctl_rst_n]
set_input_delay  {*}$outside -min 0   [get_ports ctl_rst_n]

# ----------------------------------------------------------------------------
# clk_ring ports
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk_ring]
set ring_inputs  [get_ports {ring_in_valid ring_in_data* ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$outside -max 4000 $ring_inputs
set_input_delay  {*}$outside -min 0    $ring_inputs
set_output_delay {*}$outside -max 4000 $ring_outputs
set_output_delay {*}$outside -min 0    $ring_outputs
