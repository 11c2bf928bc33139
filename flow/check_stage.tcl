# ============================================================================
# check_stage.tcl : constraints, supplies and legality of a placed level
# ============================================================================

# Reads the placed database with one mode's constraints. Fails on an
# unconstrained endpoint or port, an unconnected supply pin or an illegal
# placement; the make rule also fails on a constraint that matched nothing.
suppress_message STA 1212
source flow/load.tcl
set mode $::env(MODE)

read_db $build_dir/3_place.odb
read_sdc constraints/${level}_$mode.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register unclocked in shift (sign-off times them). The
# check therefore holds the scan flops' SE pins at 1 in place of scan_en.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SE"]
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set failures 0

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
with_output_to_variable report { check_setup -verbose }
if {[string trim $report] ne ""} {
    puts $report
    puts "FAIL constraints ($mode): check_setup is not clean"
    incr failures
} else {
    puts "PASS constraints ($mode): check_setup is clean"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    puts "FAIL supplies: [llength $open_supplies] unconnected, [lrange $open_supplies 0 9]"
    incr failures
} else {
    puts "PASS supplies: every supply pin connected"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    puts "FAIL placement: $message"
    incr failures
} else {
    puts "PASS placement: legal"
}

exit [expr {$failures ? 1 : 0}]
