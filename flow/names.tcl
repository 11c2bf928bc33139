# ============================================================================
# names.tcl : one name space for a level's cells, nets and ports
# ============================================================================

# A netlist module holds its nets, ports and instances in one name space, so
# a cell that shares a net's or a port's name makes the written netlist
# unreadable (a Verilog reader stops at the second declaration). Fails with
# the clashing names, and returns a line that counts the cells.
proc check_unique_names {} {
    set block [ord::get_db_block]
    set names [dict create]
    foreach net [$block getNets] {
        dict set names [$net getName] net
    }
    foreach bterm [$block getBTerms] {
        dict set names [$bterm getName] port
    }
    set clashes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $names $name]} {
            lappend clashes "$name (cell and [dict get $names $name])"
        }
    }
    if {[llength $clashes]} {
        error "names: [llength $clashes] cells share a net's or a port's name: [lrange $clashes 0 19]"
    }
    return "names: [llength [$block getInsts]] cells, none shares a net's or a port's name"
}
