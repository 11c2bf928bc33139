# ============================================================================
# pdn.tcl : power grid for the partition and the top
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, M5 and M6 straps on a 5.4 um pitch. The supply pins
# are brought out on the top supply layer: M6 straps for the partition, M7
# straps for the top, which also cross every partition.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and pdngen's default array puts them
# 34 nm apart, so the M6 to M7 arrays get their own cut pitch.
if {$supply_pin_layer eq "M7"} {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# SRAM supply pins are M4 bars across the macro, reached from the M5 straps
# that pass over it. A partition's M6 supply pins meet the top's M7 straps.
set sram_masters {}
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[string match fakeram* [$master getName]]} {
        lappend sram_masters [$master getName]
    } else {
        lappend partition_masters [$master getName]
    }
}

if {[llength $sram_masters]} {
    define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE -halo {2 2 2 2}
    add_pdn_connect -grid sram -layers {M4 M5}
}
if {[llength $partition_masters]} {
    define_pdn_grid -name partition -macro -cells [lsort -unique $partition_masters] -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
