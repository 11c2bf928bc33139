# ============================================================================
# fatimar_dce.sdc : top level constraints, all modes
# ============================================================================

# Times in ps and capacitances in fF, as in the ASAP7 Liberty. The mode is
# func, shift, or flow (func clocks with scan_en left free, so that shift
# paths get hold repair during implementation).
if {![info exists ::sdc_mode]} {
    set ::sdc_mode func
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_mode steers the test clock muxes in the clock and reset unit: clk_mem
# replaces both divided clocks in shift. scan_en opens the clock gates and
# selects the scan inputs of every flop.
if {$::sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_mode]
}
if {$::sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# clk_ctl and clk_far are defined on the test muxes' outputs, the gates
# after the divider registers, so their latency runs through the dividers
# and every crossing with clk_mem is timed on its real edges. Both dividers
# leave reset on one clk_mem edge, so every clk_far edge is a clk_ctl edge.
if {$::sdc_mode eq "shift"} {
    create_clock -name clk_mem  -period 10000 [get_ports clk_mem]
    create_clock -name clk_ring -period 10000 [get_ports clk_ring]
    set_clock_uncertainty -setup 300 [all_clocks]
    set_clock_uncertainty -hold  10  [all_clocks]
} else {
    create_clock -name clk_mem  -period 909   [get_ports clk_mem]
    create_clock -name clk_ring -period 10000 [get_ports clk_ring]
    set ctl_mux [get_cells -filter "ref_name =~ AO22*" *u_mux_ctl*]
    set far_mux [get_cells -filter "ref_name =~ AO22*" *u_mux_far*]
    create_generated_clock -name clk_ctl -source [get_ports clk_mem] -divide_by 2 \
        [get_pins -of_objects $ctl_mux -filter "direction == output"]
    create_generated_clock -name clk_far -source [get_ports clk_mem] -divide_by 4 \
        [get_pins -of_objects $far_mux -filter "direction == output"]

    set_clock_uncertainty -setup 30  [get_clocks clk_mem]
    set_clock_uncertainty -setup 55  [get_clocks clk_ctl]
    set_clock_uncertainty -setup 100 [get_clocks clk_far]
    set_clock_uncertainty -setup 300 [get_clocks clk_ring]
    set_clock_uncertainty -hold  10  [all_clocks]
    set_clock_uncertainty -setup 55  -from [get_clocks clk_mem] -to [get_clocks clk_ctl]
    set_clock_uncertainty -setup 55  -from [get_clocks clk_ctl] -to [get_clocks clk_mem]
    set_clock_uncertainty -setup 100 -from [get_clocks {clk_mem clk_ctl}] -to [get_clocks clk_far]
    set_clock_uncertainty -setup 100 -from [get_clocks clk_far] -to [get_clocks {clk_mem clk_ctl}]
}

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# clk_ring is asynchronous. Its only crossings are the ring node's
# synchronized request and acknowledge (clk_ctl in func, clk_mem in shift),
# bounded to 1.8 ns for the synchronizer's settling time, with no hold check.
if {$::sdc_mode eq "shift"} {
    set ring_partner [get_clocks clk_mem]
} else {
    set ring_partner [get_clocks clk_ctl]
}
set_max_delay 1800 -ignore_clock_latency -from [get_clocks clk_ring] -to $ring_partner
set_max_delay 1800 -ignore_clock_latency -from $ring_partner -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to $ring_partner
set_false_path -hold -from $ring_partner -to [get_clocks clk_ring]

# ----------------------------------------------------------------------------
# Tracker memories
# ----------------------------------------------------------------------------
# At the clk_mem edge in mid cycle the tracker SRAMs take the write-back
# register, which mem_phase_ctl selects, and only at the edge that ends the
# clk_ctl cycle do they take the next lookup's set and read enable from
# clk_ctl logic. The write-back register is on clk_mem behind a gate enabled
# by !mem_phase_ctl, so it also loads only at that edge. Paths from clk_ctl
# into both therefore have the whole clk_ctl cycle, and hold stays at the
# launch edge. clk_far launches only at clk_ctl edges, so the same holds for
# its paths. The assertion a_phase_follows_ctl checks the phase in the
# assertion run of the bench.
if {$::sdc_mode ne "shift"} {
    set tracker_ends [get_cells -filter "ref_name =~ fakeram*" u_tracker.*]
    foreach cell [all_registers -clock clk_mem -cells] {
        if {[string match u_tracker.write_back_* [get_full_name $cell]]} {
            lappend tracker_ends $cell
        }
    }
    set_multicycle_path -setup 2 -end -from [get_clocks {clk_ctl clk_far}] -to $tracker_ends
    set_multicycle_path -hold  1 -end -from [get_clocks {clk_ctl clk_far}] -to $tracker_ends
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
# The SRAMs have a typical view only, so their arcs carry 10%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# The clock pins are driven by the chip's clock distribution, whose last stage
# is a strong clock buffer, not a data driver.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_mem clk_ring}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------------
# Each measurement walks every register of the level, so each clock is
# measured once and its arrival reused below.
set measured_clocks {clk_mem clk_ring}
if {$::sdc_mode ne "shift"} {
    lappend measured_clocks clk_ctl clk_far
}
foreach clock $measured_clocks {
    set mean_arrival($clock) [at_mean_arrival $clock]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The reset pins are asynchronous. Each reaches only reset synchronizers
# (asynchronous clear) and the clear of the divided domains, so every path is
# bounded to 1.8 ns and has no hold or removal check. The zero delay on the
# domain's clock only keeps the ports constrained.
set reset_ports [get_ports {rst_mem_n rst_ctl_n rst_far_n rst_ring_n}]
set_input_delay {*}$mean_arrival(clk_mem) 0 [get_ports {rst_mem_n rst_ctl_n rst_far_n}]
set_input_delay {*}$mean_arrival(clk_ring) 0 [get_ports rst_ring_n]
set_max_delay 1800 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_mode and scan_en are constant in func and shift, and the zero delay
# only keeps them constrained. The flow mode leaves scan_en free, so that the
# shift paths are timed beside the functional ones, but times nothing from
# it: the enable settles over many test clock cycles.
set outside $mean_arrival(clk_mem)
set_input_delay {*}$outside 0 [get_ports {scan_mode scan_en}]
if {$::sdc_mode eq "flow"} {
    set_false_path -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Fanout in the flow
# ----------------------------------------------------------------------------
# The flow's electrical repair keeps data nets at 20 loads or fewer. Without
# a limit, placement left the fetch engine's response pick driving about 190
# loads through repeaters of 72, 71 and 42 loads, 635 ps on R046's routed
# parasitics. The limit is the flow's, not the specification's, so the
# func and shift modes do not carry it.
if {$::sdc_mode eq "flow"} {
    set_max_fanout 20 [current_design]
}

# The clk_ring chains (each partition's last, scan_in[5N+4], and the top's
# own last, scan_in[24]) count from clk_ring, the others from clk_mem, which
# drives every other flop in shift. Outside shift the chains carry nothing,
# and the 100 ps budgets only keep the scan ports constrained.
set ring_scan_in  [get_ports {scan_in[4] scan_in[9] scan_in[14] scan_in[19] scan_in[24]}]
set ring_scan_out [get_ports {scan_out[4] scan_out[9] scan_out[14] scan_out[19] scan_out[24]}]
set mem_scan_in   {}
set mem_scan_out  {}
for {set bit 0} {$bit < 25} {incr bit} {
    if {$bit % 5 != 4} {
        lappend mem_scan_in  "scan_in\[$bit\]"
        lappend mem_scan_out "scan_out\[$bit\]"
    }
}
set mem_scan_in  [get_ports $mem_scan_in]
set mem_scan_out [get_ports $mem_scan_out]
set ring_outside $mean_arrival(clk_ring)
if {$::sdc_mode eq "shift"} {
    set_input_delay  {*}$outside      -max 4000 $mem_scan_in
    set_input_delay  {*}$outside      -min 0    $mem_scan_in
    set_output_delay {*}$outside      -max 4000 $mem_scan_out
    set_output_delay {*}$outside      -min 0    $mem_scan_out
    set_input_delay  {*}$ring_outside -max 4000 $ring_scan_in
    set_input_delay  {*}$ring_outside -min 0    $ring_scan_in
    set_output_delay {*}$ring_outside -max 4000 $ring_scan_out
    set_output_delay {*}$ring_outside -min 0    $ring_scan_out
} else {
    set_input_delay  {*}$outside -max 100 $mem_scan_in
    set_input_delay  {*}$outside -min 0   $mem_scan_in
    set_output_delay {*}$outside -max 100 $mem_scan_out
    set_output_delay {*}$outside -min 0   $mem_scan_out
    set_input_delay  {*}$ring_outside -max 100 $ring_scan_in
    set_input_delay  {*}$ring_outside -min 0   $ring_scan_in
    set_output_delay {*}$ring_outside -max 100 $ring_scan_out
    set_output_delay {*}$ring_outside -min 0   $ring_scan_out
}

# ----------------------------------------------------------------------------
# clk_mem ports
# ----------------------------------------------------------------------------
set mc_inputs  [get_ports {mc*_dn_credit mc*_up_valid mc*_up_beat*}]
set mc_outputs [get_ports {mc*_dn_valid mc*_dn_beat* mc*_dn_mask* mc*_up_credit}]
set_input_delay  {*}$outside -max 590 $mc_inputs
set_input_delay  {*}$outside -min 0   $mc_inputs
set_output_delay {*}$outside -max 590 $mc_outputs
set_output_delay {*}$outside -min 0   $mc_outputs
set_output_delay {*}$outside -max 590 [get_ports {phase_ctl phase_far}]
set_output_delay {*}$outside -min 0   [get_ports {phase_ctl phase_far}]

# Each partition's mem_rst_n gates its mc_dn_valid and mc_up_credit. The
# assertion is asynchronous (the controllers share rst_mem_n), and the
# release cannot change either output, whose register is held low by the
# synchronous reset, so the through path is only bounded.
set gated_outputs [get_ports {mc*_dn_valid mc*_up_credit}]
set_max_delay 1800 -ignore_clock_latency -through [get_pins u_channel*/mem_rst_n] -to $gated_outputs
set_false_path -hold -through [get_pins u_channel*/mem_rst_n] -to $gated_outputs

# Each partition's ctl_rst_n gates its line_rsp_valid and line_req_ready in
# the same way, and the assertion a_gated_outputs_low checks in every bench
# run that both stay low in the cycle of the release. The register that
# drives ctl_rst_n changes on a clock edge only at that release, which
# cannot change either output, so the clocked path through them gets two
# cycles of its launching clock, clk_ctl, for setup, with the assertion as
# its proof, and has no hold check. In one cycle it held the reset
# register's wire, the partition's reset arc (401 ps) and the fetch engine's
# response pick, which the functional path from line_rsp_valid's register
# also carries (R046 sign-off: 2,077 ps of arrival against the 1.8 ns bound
# that stood here, -300 ps). The multiplier counts launch cycles (-start),
# and the exception names the reset register, so that it outranks the
# tracker's two-cycle exception from clk_ctl (-end, above): line_req_ready
# also reaches the tracker SRAMs' address pins, where that one left
# 1,818 ps (R049's routed top: -122.1 ps). The assertion of the reset is
# asynchronous and stays bounded at 1.8 ns from the reset ports
# (set_max_delay above, which takes precedence).
set reset_gated [get_pins {u_channel*/line_rsp_valid u_channel*/line_req_ready}]
set_multicycle_path -setup 2 -start -from [get_pins u_clock_reset.ctl_rst_n_reg/CLK] -through [get_pins u_channel*/ctl_rst_n] \
    -through $reset_gated
set_false_path -hold -through [get_pins u_channel*/ctl_rst_n] -through $reset_gated

# ----------------------------------------------------------------------------
# clk_ctl ports
# ----------------------------------------------------------------------------
# In shift the divided clocks are clk_mem, and these ports count from it.
if {$::sdc_mode ne "shift"} {
    set outside $mean_arrival(clk_ctl)
}
set host_inputs  [get_ports {host_req_valid host_req_addr* host_req_data* host_req_be* host_req_id* host_req_write host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_data* host_rsp_id* host_rsp_write host_rsp_error}]
set_input_delay  {*}$outside -max 820 $host_inputs
set_input_delay  {*}$outside -min 0   $host_inputs
set_output_delay {*}$outside -max 820 $host_outputs
set_output_delay {*}$outside -min 0   $host_outputs

# ----------------------------------------------------------------------------
# clk_far ports
# ----------------------------------------------------------------------------
if {$::sdc_mode ne "shift"} {
    set outside $mean_arrival(clk_far)
}
set far_inputs  [get_ports {far_req_ready far_rsp_valid far_rsp_data* far_rsp_id* far_rsp_error}]
set far_outputs [get_ports {far_req_valid far_req_addr* far_req_data* far_req_be* far_req_id* far_req_write far_rsp_ready}]
set_input_delay  {*}$outside -max 1800 $far_inputs
set_input_delay  {*}$outside -min 0    $far_inputs
set_output_delay {*}$outside -max 1800 $far_outputs
set_output_delay {*}$outside -min 0    $far_outputs

# ----------------------------------------------------------------------------
# clk_ring ports
# ----------------------------------------------------------------------------
set outside $mean_arrival(clk_ring)
set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$outside -max 4000 $ring_inputs
set_input_delay  {*}$outside -min 0    $ring_inputs
set_output_delay {*}$outside -max 4000 $ring_outputs
set_output_delay {*}$outside -min 0    $ring_outputs
