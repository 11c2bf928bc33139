# ============================================================================
# global_route.tcl : global routing, repair and antennas
# ============================================================================

suppress_message STA 1212
source flow/load.tcl
source flow/report.tcl
# Settings that only this stage reads
if {[file exists flow/config/${level}_grt.tcl]} {
    source flow/config/${level}_grt.tcl
}

read_db $build_dir/4_cts.odb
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

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# A level without routed-level repair gets its port buffers here.
if {[info exists port_buffer_stage] && $port_buffer_stage eq "grt"} {
    source flow/port_buffers.tcl
    detailed_placement
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
pin_access
if {![info exists grt_extra_args]} {
    set grt_extra_args {}
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose \
    {*}$grt_extra_args

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set_placement_padding -global -left 1 -right 1

# Each repeater that this repair adds routes its nets again incrementally, and
# a level may skip it (grt_repair_design 0) where that costs too much.
if {![info exists grt_repair_design] || $grt_repair_design} {
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_design.rpt
}

estimate_parasitics -global_routing
if {![info exists setup_repair_tns_percent]} {
    set setup_repair_tns_percent 100
}
if {$setup_repair_tns_percent > 0} {
    repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp -repair_tns $setup_repair_tns_percent
}
# A level may repair hold in some stages only (hold_repair_stages).
if {![info exists hold_repair_stages]} {
    set hold_repair_stages {cts grt eco}
}
if {$hold_buffer_percent > 0 && "grt" in $hold_repair_stages} {
    if {[info exists hold_delay_cells]} {
        unset_dont_use $hold_delay_cells
    }
    repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations -max_buffer_percent $hold_buffer_percent
    if {[info exists hold_delay_cells]} {
        set_dont_use $hold_delay_cells
    }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_timing.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas -iterations $antenna_iterations
check_placement -verbose
check_antennas -report_file $build_dir/reports/5_1_antennas.rpt
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set file [open $build_dir/reports/5_1_grt.txt w]
report_size $file
report_group_slack $file
report_group_slack $file min
report_clock_latencies $file
close $file
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/reports/5_1_grt_setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/reports/5_1_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/5_1_grt_drv.txt

write_db $build_dir/5_1_grt.odb
