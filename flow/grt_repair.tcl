# ============================================================================
# grt_repair.tcl : slew and capacitance repair on the global routes
# ============================================================================
# A level whose global routes leave nets over the electrical limits repairs
# them here, in a session of its own with the slow corner loaded, on the
# guides' parasitics. The router is in incremental mode throughout, so each
# repeater's nets are routed again once, at the end of the repair.

suppress_message STA 1212
source flow/load.tcl
source flow/report.tcl
source flow/config/${level}_grt.tcl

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

proc violators {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set stream [open $report r]
    set count 0
    foreach line [split [read $stream] \n] {
        if {[string match *VIOLATED* $line]} {
            incr count
        }
    }
    close $stream
    return $count
}

set file [open $build_dir/reports/5_1_grt_repair.txt w]
puts $file "before"
report_group_slack $file
report_size $file
puts $file "slew and capacitance violations: [violators $build_dir/reports/5_1_grt_drv_before.txt]"

set_placement_padding -global -left 1 -right 1
global_route -start_incremental
repair_design -slew_margin $grt_session_slew_margin -cap_margin $grt_session_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing

# Clock leaves levelled again on the guides' parasitics
if {[info exists grt_relevel_percentile]} {
    source flow/clock_relevel.tcl
    puts $file "clock latencies before the relevelling"
    report_clock_latencies $file
    global_route -start_incremental
    relevel_clock_leaves $leaf_level_clocks $clock_source_registers $root_delay_buffer $leaf_drive_buffer \
        $leaf_drive_loads $leaf_stage_ps $grt_relevel_percentile
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_relevel.rpt
    check_placement -verbose
    global_connect
    estimate_parasitics -global_routing
}
puts $file "after"
report_group_slack $file
report_group_slack $file min
report_size $file
report_clock_latencies $file
puts $file "slew and capacitance violations: [violators $build_dir/reports/5_1_grt_repair_drv.txt]"
close $file

write_db $build_dir/5_1_grt.odb
