# ============================================================================
# eco_route.tcl : detailed routing of a routed-level repair round
# ============================================================================
# Sourced at the end of eco_corner.tcl and patch.tcl, with the changed nets
# unrouted and their guides made, or run alone (ECO_RESUME set) on the
# database that an earlier attempt of the same round wrote.
#
# The router can stop with DRT-1231 (a pin without an access point) on a cell
# that the round did not touch, once a net beside it has been routed again
# among the routes kept: on R046's routed top, the setup round stopped on the
# scan enable pin of an unchanged flop (u_pending_table.address[963]_reg/SE).
# The router names the pins only in its messages, which this script captures.
# It then takes out the wires of every net on those cells (on the second and
# third attempt, on the cells within 2 and 5 um as well), makes their guides
# again, writes ${output}_retry.odb and exits with status 3, and make runs
# this script again on that database, so that the router starts from the
# database alone. (A retry in the failed session and one in a new session
# both reached about 12,000 violations at 20% of their first pass on R046's
# copy, from the round's new cells among the kept routes; R049's setup round
# went from 14,398 violations after that pass to none.) A fourth failure, or
# any other error, stops the round.

if {[info exists ::env(ECO_RESUME)]} {
    suppress_message STA 1212
    source flow/load.tcl
    if {[file exists flow/config/${level}_eco.tcl]} {
        source flow/config/${level}_eco.tcl
    }
    set step   $::env(ECO_STEP)
    set output $::env(ECO_OUTPUT)
    read_db $build_dir/${output}_retry.odb
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    set block [ord::get_db_block]
}
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set access_reach_um {0 2 5}
set route_options [list -droute_end_iter $route_end_iteration -output_drc $build_dir/reports/${output}_drc.rpt -verbose 1]

proc eco_cell_nets {instance} {
    set nets {}
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

proc eco_detailed_route {} {
    global block build_dir output attempt access_reach_um route_options
    set ::route_text {}
    if {![catch {tee -variable ::route_text [list detailed_route {*}$route_options]} message]} {
        return
    }
    if {$message ne "DRT-1231" || $attempt > [llength $access_reach_um]} {
        error "eco_route: detailed route failed ($message, attempt $attempt)"
    }
    set pins {}
    foreach {text pin} [regexp -all -inline {Pin (\S+) does not have access point} $::route_text] {
        lappend pins $pin
    }
    set pins [lsort -unique $pins]
    if {![llength $pins]} {
        error "eco_route: DRT-1231 without a pin in the router's messages"
    }
    set reach [lindex $access_reach_um [expr {$attempt - 1}]]
    set margin [ord::microns_to_dbu $reach]
    set nets {}
    foreach pin $pins {
        # The database keeps the escapes of the netlist's names.
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set instance [$block findInst $name]
        if {$instance eq "NULL"} {
            set instance [$block findInst [string map {\\ {}} $name]]
        }
        if {$instance eq "NULL"} {
            error "eco_route: no instance for pin $pin"
        }
        set box [$instance getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        set near 0
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1
                && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
                incr near
                lappend nets {*}[eco_cell_nets $other]
            }
        }
        puts "eco: $pin had no access point (attempt $attempt): $near cells within $reach um"
    }
    set nets [lsort -unique $nets]
    global_route -start_incremental
    set destroyed 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    global_route -end_incremental
    write_db $build_dir/${output}_retry.odb
    puts "eco: wires of $destroyed nets taken out; attempt [expr {$attempt + 1}] routes in a new session"
    exit 3
}

eco_detailed_route

# Rerouted long nets can break the antenna rule again.
set round 0
while {[check_antennas -report_file $build_dir/reports/${output}_antennas.rpt] && $round < 2} {
    repair_antennas
    eco_detailed_route
    incr round
}

write_db $build_dir/$output.odb
file delete -force $build_dir/${output}_retry.odb
