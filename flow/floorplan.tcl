# ============================================================================
# floorplan.tcl : die, pins, macros, taps and power grid
# ============================================================================

suppress_message STA 1212
source flow/load.tcl
source flow/scan.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
foreach master $block_masters {
    read_lef build/$master/$master.lef
}

read_verilog $build_dir/1_synth.v
link_design $top_module

set ::sdc_mode flow
read_sdc constraints/$level.sdc

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The swap comes first, so the die is sized for the scan flops.
scan_swap

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------
set block     [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "floorplan: standard cell area %.1f um2" $cell_area]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
set site_width 0.054
set row_height 0.270

source flow/floorplan_$level.tcl

# ----------------------------------------------------------------------------
# Taps and tie cells
# ----------------------------------------------------------------------------
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

foreach {master port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    if {[llength [get_cells -quiet -filter "ref_name == $master" *]]} {
        set lib [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
        repair_tie_fanout -separation 0 $lib/$master/$port
    }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set file [open $build_dir/reports/2_floorplan.txt w]
puts $file [format "die          %.3f x %.3f um" [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]]]
puts $file [format "core         %.3f x %.3f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $file [format "cell area    %.1f um2" $cell_area]
puts $file [format "utilization  %.3f" [expr {$cell_area / $core_area}]]
close $file

write_db $build_dir/2_floorplan.odb
