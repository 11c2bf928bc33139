# ============================================================================
# setup_recover.tcl : slow-corner sizing after the hold sessions
# ============================================================================

suppress_message STA 1212
source flow/load.tcl
source flow/report.tcl
source flow/config/${level}_hold.tcl

read_db $build_dir/4_cts.odb
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5

set ::sdc_mode flow
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set file [open $build_dir/reports/4_cts_recover.txt w]
puts $file "before"
report_group_slack $file
report_size $file

# The fast session's hold cells are placed without the slow corner in
# view (R044: clk_ctl from -11.7 to -92.9 ps at the pending table). Sizing
# and pin swaps mend what they cost; no buffer goes in or out, so the hold
# cells stay.
repair_timing -setup -sequence "sizeup,swap" -skip_last_gasp -repair_tns $recover_setup_tns_percent
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts $file "after"
report_group_slack $file
report_size $file
close $file
write_db $build_dir/4_cts.odb
