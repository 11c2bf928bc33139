# ============================================================================
# check.tcl : the flow's name-space check on a small block
# ============================================================================
# Builds a block of two buffers on the kit's cells and runs
# check_unique_names (flow/names.tcl) on it. With CASE set, the case file is
# sourced first and may add a clash; the script prints PASS or FAIL and
# exits 0 for PASS.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
source flow/names.tcl

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip names_case]
set master [$db findMaster BUFx2_ASAP7_75t_R]
set input [odb::dbNet_create $block in]
odb::dbBTerm_create $input in
set first [odb::dbInst_create $block $master u_first]
set second [odb::dbInst_create $block $master u_second]
set link [odb::dbNet_create $block link]
[$first findITerm A] connect $input
[$first findITerm Y] connect $link
[$second findITerm A] connect $link

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}
if {[catch {check_unique_names} message]} {
    puts "FAIL $message"
    exit 1
}
puts "PASS $message"
