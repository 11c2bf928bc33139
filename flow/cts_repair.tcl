# ============================================================================
# cts_repair.tcl : hold and setup repair with the built clock trees
# ============================================================================

suppress_message STA 1212
source flow/load.tcl
source flow/report.tcl

read_db $build_dir/4_1_tree.odb
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Timing with the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree exists, so they are read again.
set ::sdc_mode flow
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A level whose worst paths no sizing can mend repairs only the worst share
# of its violating endpoints, or none, so that the stage ends.
if {![info exists setup_repair_tns_percent]} {
    set setup_repair_tns_percent 100
}
repair_design
if {$setup_repair_tns_percent > 0} {
    repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp -repair_tns $setup_repair_tns_percent
}
# A level may repair hold in some stages only (hold_repair_stages).
if {![info exists hold_repair_stages]} {
    set hold_repair_stages {cts grt eco}
}
# Hold delay comes from the kit's delay cells where the level names them.
# They are barred everywhere else, since they drive weakly.
if {$hold_buffer_percent > 0 && "cts" in $hold_repair_stages} {
    if {[info exists hold_delay_cells]} {
        unset_dont_use $hold_delay_cells
    }
    repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations -max_buffer_percent $hold_buffer_percent
    if {[info exists hold_delay_cells]} {
        set_dont_use $hold_delay_cells
    }
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set file [open $build_dir/reports/4_cts.txt w]
report_size $file
report_group_slack $file
report_group_slack $file min
report_clock_latencies $file
close $file
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/reports/4_cts_hold.txt
report_clock_skew > $build_dir/reports/4_cts_skew.txt

write_db $build_dir/4_cts.odb
