# ============================================================================
# hold_repair.tcl : hold repair with one corner loaded
# ============================================================================

suppress_message STA 1212
source flow/load.tcl
source flow/report.tcl
source flow/config/${level}_hold.tcl

read_db $build_dir/4_cts.odb
# The tree stage makes cells and nets of its own; a name clash fails here
# rather than in the netlist that the final stage writes.
source flow/names.tcl
puts [check_unique_names]
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5

set ::sdc_mode flow
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set file [open $build_dir/reports/4_cts_hold_$corners.txt w]
puts $file "before"
report_group_slack $file min
report_group_slack $file
report_size $file

# ----------------------------------------------------------------------------
# Slew, capacitance and setup, in the sessions that the configuration names
# ----------------------------------------------------------------------------
# Electrical repair against a wire model of the level's own (resistance in
# kohm/um, capacitance in fF/um) and with margins, where routed nets came out
# over the limits that the platform's average wire had met.
if {[info exists session_design_corners] && $corners in $session_design_corners} {
    set_wire_rc -signal -resistance [lindex $session_design_wire_rc 0] \
        -capacitance [lindex $session_design_wire_rc 1]
    estimate_parasitics -placement
    puts $file "electrical repair: [join $session_design_wire_rc { kohm/um, }] fF/um, slew margin\
        $session_design_slew_margin%, capacitance margin $session_design_cap_margin%"
    repair_design -slew_margin $session_design_slew_margin -cap_margin $session_design_cap_margin
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    report_size $file
}
# Setup repair on the worst share of the violating endpoints. The sequence
# leaves out unbuffering, which would take hold buffers out again.
if {[info exists session_setup_corners] && $corners in $session_setup_corners} {
    repair_timing -setup -sequence "sizeup,swap,buffer" -skip_last_gasp \
        -repair_tns $session_setup_tns_percent
    puts $file "after setup repair"
    report_group_slack $file
    report_size $file
}

# With both corners in one session, the divided clocks get the slow
# latency up to their divider at the fast corner too, and their hold misses
# are overstated; each corner is therefore repaired in a session of its own.
if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_session_margin_ps -max_buffer_percent $hold_session_buffer_percent
if {[info exists hold_delay_cells]} {
    set_dont_use $hold_delay_cells
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts $file "after"
report_group_slack $file min
report_group_slack $file
report_size $file
close $file

write_db $build_dir/4_cts.odb
