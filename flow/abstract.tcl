# ============================================================================
# abstract.tcl : partition abstract and timing views for the top
# ============================================================================

suppress_message STA 1212
source flow/load.tcl

set source $::env(ABSTRACT_SOURCE)
read_db $build_dir/$source.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
    exit
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# One corner is loaded, so that the view gets that corner's delays only.
set corner $corners
set ::sdc_mode func
set tree_built [expr {$source ne "3_place"}]
if {$tree_built} {
    set ::clock_tree_built 1
}
# The constraints' set_driving_cell is left out while they are read:
# write_timing_model would count the driving cell of the clock port into
# every arc, and the top's own cells drive these pins. An ideal drive takes
# its place.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/$level.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_drive 0 [all_inputs]
source $platform_dir/setRC.tcl
if {$source eq "6_final"} {
    read_spef $build_dir/6_final.spef
} else {
    if {$tree_built} {
        set_wire_rc -clock -layer M5
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
}
# The top balances its partition clock pins by these insertions.
if {$tree_built && $corner eq "slow"} {
    source flow/report.tcl
    set file [open $build_dir/${level}_latency.txt w]
    report_clock_latencies $file
    close $file
}

set raw $build_dir/${level}_$corner.raw.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $raw

# Before the tree is built each clock is one unbuffered net behind the port
# or a clock gate, and its delay (0.3 to 2.4 ns) would enter the top as the
# block's clock latency. Such a view drops the clock tree arcs, so the top
# treats the block's clocks as ideal, like its own. After the tree the arcs
# stay and give the top the block's insertion.
set input  [open $raw r]
set output [open $build_dir/${level}_$corner.lib w]
set group  {}
set depth  0
while {[gets $input line] >= 0} {
    if {!$tree_built && $depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
        set group [list $line]
        set depth 1
        continue
    }
    if {$depth > 0} {
        lappend group $line
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$depth == 0 && ![regexp {clock_tree_path} [join $group \n]]} {
            puts $output [join $group \n]
        }
        continue
    }
    puts $output $line
}
close $input
close $output
