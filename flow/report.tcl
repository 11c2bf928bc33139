# ============================================================================
# report.tcl : slack by clock and design size for stage reports
# ============================================================================

# Worst and total negative setup slack of each path group (a clock, or the
# bounded crossings), in ps.
proc report_group_slack {file} {
    set endpoints [sta::endpoints]
    foreach group [lsort [sta::path_group_names]] {
        set worst 1e30
        set total 0.0
        set count 0
        foreach pin $endpoints {
            set slack [sta::endpoint_slack $pin $group max]
            if {$slack > 1e20} {
                continue
            }
            incr count
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
        if {$count} {
            puts $file [format "%-16s endpoints %6d  wns %9.1f ps  tns %11.1f ps" $group $count $worst $total]
        }
    }
}

proc report_size {file} {
    set block [ord::get_db_block]
    set cells 0
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    puts $file [format "cells %d  cell area %.1f um2  utilization %.3f" $cells $area [rsz::utilization]]
}
