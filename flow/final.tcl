# ============================================================================
# final.tcl : fill, final views and parasitics
# ============================================================================

suppress_message STA 1212
source flow/load.tcl
source flow/report.tcl

read_db $build_dir/5_4_patch.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each row segment takes fill of its neighbours' threshold voltage.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Database and DEF come before extraction, which drops the router's patches.
source flow/names.tcl
puts [check_unique_names]
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_power.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set ::sdc_mode func
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$corner_option $build_dir/6_final.spef
}
set file [open $build_dir/reports/6_final.txt w]
report_size $file
report_group_slack $file
report_group_slack $file min
report_clock_latencies $file
close $file
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/reports/6_final_hold.txt
write_sdc $build_dir/6_final.sdc
