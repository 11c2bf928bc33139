# ============================================================================
# eco.tcl : timing repair on the routed level
# ============================================================================

suppress_message STA 1212
source flow/load.tcl
source flow/report.tcl

read_db $build_dir/5_2_route.odb

# A level without routed-level repair passes its routed database on.
if {[info exists routed_repair] && !$routed_repair} {
    write_db $build_dir/5_3_eco.odb
    exit
}

set ::sdc_mode flow
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The kit has one extraction rule set. A SPEF read without -corner
# annotates the first loaded corner alone, and the fast corner then kept
# its estimates (the partition's fast-corner slew read 0 violations where
# sign-off found 18), so it is read once for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_before.spef
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$corner_option $build_dir/5_3_eco_before.spef
}
set file [open $build_dir/reports/5_3_eco_before.txt w]
report_group_slack $file
report_group_slack $file min
close $file


# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
if {![info exists port_buffer_stage] || $port_buffer_stage eq "eco"} {
    source flow/port_buffers.tcl
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Sizing and pin swaps first, so that few cells move; hold buffers last,
# only where hold is missed, since the margin was built at the tree.
global_route -start_incremental
# The reroute below lengthens some nets again, so slew and setup are repaired
# with margins that the level's settings give.
set eco_slew_margin    [expr {[info exists eco_slew_margin_percent] ? $eco_slew_margin_percent : 0}]
set eco_setup_margin   [expr {[info exists eco_setup_margin_ps] ? $eco_setup_margin_ps : 0}]
if {[info exists eco_max_fanout]} {
    set_max_fanout $eco_max_fanout [current_design]
}
repair_design -slew_margin $eco_slew_margin
if {![info exists setup_repair_tns_percent]} {
    set setup_repair_tns_percent 100
}
if {$setup_repair_tns_percent > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap,buffer" -skip_last_gasp \
        -repair_tns $setup_repair_tns_percent
}
# A level may repair hold in some stages only (hold_repair_stages).
if {![info exists hold_repair_stages]} {
    set hold_repair_stages {cts grt eco}
}
if {$hold_buffer_percent > 0 && "eco" in $hold_repair_stages} {
    if {[info exists hold_delay_cells]} {
        unset_dont_use $hold_delay_cells
    }
    repair_timing -hold -hold_margin 0 -allow_setup_violations -max_buffer_percent 5
    if {[info exists hold_delay_cells]} {
        set_dont_use $hold_delay_cells
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Routing again from the repaired placement. An incremental route of the
# changed nets broke the clk_ring wiring (checkConnectivity) in a first
# attempt, so every signal wire is removed and routed afresh.
global_route -end_incremental
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_3_congestion.rpt
detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1

write_db $build_dir/5_3_eco.odb
