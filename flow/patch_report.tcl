# ============================================================================
# patch_report.tcl : timing of the patched level on its extraction
# ============================================================================

suppress_message STA 1212
source flow/load.tcl
source flow/report.tcl

read_db $build_dir/5_4_patch.odb
set ::sdc_mode flow
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_4_patch.spef
read_spef $build_dir/5_4_patch.spef
set file [open $build_dir/reports/5_4_patch.txt w]
report_group_slack $file
report_group_slack $file min
puts $file "slew violations [sta::max_slew_violation_count]"
close $file
