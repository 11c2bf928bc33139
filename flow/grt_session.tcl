# ============================================================================
# grt_session.tcl : one corner's timing repair on the global routes
# ============================================================================
# After the electrical repair and the relevelling of grt_repair.tcl, the top
# repairs setup at the slow corner, hold at the fast corner, and sizes for
# setup at the slow corner once more, each step in a session of its own with
# one corner loaded (a divided clock takes the slow latency up to its divider
# at the fast corner when both are loaded). The delays are the guides'
# parasitics, so the repair sees the detours that placement parasitics miss,
# and every moved cell's nets are routed again by the incremental global
# router, before any detailed routing.

suppress_message STA 1212
source flow/load.tcl
source flow/report.tcl
source flow/config/${level}_grt.tcl
source flow/config/${level}_hold.tcl

set step $::env(GRT_STEP)
if {[llength $corners] != 1} {
    error "grt_session: one corner a session, got $corners"
}

read_db $build_dir/5_1_grt.odb
set ::sdc_mode flow
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing

set file [open $build_dir/reports/5_1_grt_${step}.txt w]
puts $file "before ($step at $corners)"
report_group_slack $file
report_group_slack $file min
report_size $file

set_placement_padding -global -left 1 -right 1
global_route -start_incremental
switch $step {
    setup {
        repair_timing -setup -setup_margin $grt_setup_margin_ps -sequence "unbuffer,sizeup,swap,buffer" \
            -repair_tns $grt_setup_tns_percent -skip_last_gasp
    }
    hold {
        unset_dont_use $hold_delay_cells
        repair_timing -hold -hold_margin $grt_hold_margin_ps -max_buffer_percent $grt_hold_buffer_percent
        set_dont_use $hold_delay_cells
    }
    recover {
        repair_timing -setup -setup_margin $grt_setup_margin_ps -sequence "sizeup,swap" \
            -repair_tns 100 -skip_last_gasp
    }
    default {
        error "grt_session: unknown step $step"
    }
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_${step}.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing

puts $file "after"
report_group_slack $file
report_group_slack $file min
report_size $file
close $file
write_db $build_dir/5_1_grt.odb
