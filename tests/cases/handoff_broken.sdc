# ============================================================================
# handoff_broken.sdc : partition constraints with four faults
# ============================================================================

# The faults, each of which the read-back check must report:
#   mem_phase is misspelled, so its delay matches no port;
#   the line response outputs have no output delay, so they are unconstrained;
#   the file ends in the middle of a command, as a truncated copy would;
#   the budgets are round figures, not the project's, so the slack differs.
set_units -time ps -capacitance fF

create_clock -name clk_mem  -period 909   [get_ports {clk_mem}]
create_clock -name clk_ctl  -period 1818 -waveform {0 909} [get_ports {clk_ctl}]
create_clock -name clk_ring -period 10000 [get_ports {clk_ring}]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [get_clocks {clk_mem}]
set_clock_uncertainty -setup 55 [get_clocks {clk_ctl}]
set_clock_uncertainty -hold  10 [all_clocks]

set_max_delay 1800 -ignore_clock_latency -from [get_clocks {clk_ring}] -to [get_clocks {clk_mem}]
set_max_delay 1800 -ignore_clock_latency -from [get_clocks {clk_mem}] -to [get_clocks {clk_ring}]
set_false_path -hold -from [get_clocks {clk_ring}] -to [get_clocks {clk_mem}]
set_false_path -hold -from [get_clocks {clk_mem}] -to [get_clocks {clk_ring}]
set_case_analysis 0 [get_ports {scan_en}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [all_inputs]
set_load -pin_load 4 [all_outputs]

set_input_delay  -max 910 -clock [get_clocks {clk_mem}] [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] mem_rst_n mc_dn_credit mc_up_valid mc_up_beat*}]
set_input_delay  -min 300 -clock [get_clocks {clk_mem}] [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] mem_rst_n mc_dn_credit mc_up_valid mc_up_beat*}]
set_output_delay -max 300 -clock [get_clocks {clk_mem}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] mc_dn_valid mc_dn_beat* mc_dn_mask* mc_up_credit}]
set_output_delay -min -300 -clock [get_clocks {clk_mem}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] mc_dn_valid mc_dn_beat* mc_dn_mask* mc_up_credit}]
set_input_delay  -max 1100 -clock [get_clocks {clk_ctl}] [get_ports {ctl_rst_n line_req_valid line_req_op* line_req_addr* line_req_data* line_req_be* line_req_id* line_req_entry* line_rsp_ready}]
set_input_delay  -min 260 -clock [get_clocks {clk_ctl}] [get_ports {ctl_rst_n line_req_valid line_req_op* line_req_addr* line_req_data* line_req_be* line_req_id* line_req_entry* line_rsp_ready}]
set_output_delay -max 500 -clock [get_clocks {clk_ctl}] [get_ports {line_req_ready}]
set_output_delay -min -260 -clock [get_clocks {clk_ctl}] [get_ports {line_req_ready}]
set_input_delay  4000 -clock [get_clocks {clk_ring}] [get_ports {scan_in[4] ring_in_valid ring_in_data* ring_rst_n}]
set_output_delay 4000 -clock [get_clocks {clk_ring}] [get_ports {scan_out[4] ring_out_valid ring_out_data*}]
set_input_delay  -max 760 -clock [get_clocks {clk_mem}] [get_ports {mem_phse}]
set_input_delay  -min 260 -clock [get_clocks {clk_mem}] [get_ports {mem_phse}]
set_output_delay -max 500 -clock [get_clocks {clk_ctl}] [get_ports {line_rsp_valid
