# ============================================================================
# clock_relevel.tcl : leaf levels again on the global routes
# ============================================================================

# Global routing detours some clock nets through the band above the
# partitions. In R046 the net from clkbuf_2_3_0_clk_ctl to ten leaf buffers
# grew from its 133 um span to about 375 um of route (71 fF), its leaves came
# 190 ps late, and a leaf that the tree had levelled with eight delay stages
# launched the tracker's worst setup path. Each leaf is therefore measured on
# the guides' parasitics: a late leaf gives back delay stages from its chain,
# and an early one gets more, toward the given percentile of its clock.

proc leaf_chain {net} {
    # Delay stages that drive the leaf net, from the registers' side upward
    set chain {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match *_leaf_delay* [$inst getName]]} {
            break
        }
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

proc remove_chain_stage {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# A stage goes in at the leaf's driver, between the driver and every load of
# its net, in the database: with the router in incremental mode the resizer's
# insert_buffer stopped with EST-0104 in R049. Returns the new net's load count
# less the stage itself.
proc add_leaf_stage {block net cell prefix location} {
    set master [[ord::get_db] findMaster $cell]
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
        incr index
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    return [expr {[llength [$output getITerms]] - 1}]
}

proc relevel_clock_leaves {clocks skip_cells buffer drive_buffer drive_loads stage_ps percentile} {
    set block [ord::get_db_block]
    set skip [dict create]
    foreach pattern $skip_cells {
        foreach cell [get_cells -quiet $pattern] {
            dict set skip [get_full_name $cell] 1
        }
    }
    set others [dict create]
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
                dict set others [get_full_name $pin] [get_name $clock]
            }
        }
    }
    set plan {}
    set counts [dict create]
    foreach clock $clocks {
        set leaves [dict create]
        foreach pin [all_registers -clock $clock -clock_pins] {
            set name [get_full_name $pin]
            if {![string match */CLK $name]
                || [dict exists $skip [get_full_name [get_cells -of_objects $pin]]]
                || ([dict exists $others $name] && [dict get $others $name] ne $clock)} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
                continue
            }
            # Only leaves of the trees, driven by a tree buffer or a stage
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                continue
            }
            set driver_name [get_full_name [get_cells -of_objects $driver]]
            if {[string match clkbuf_* $driver_name] || [string match *_leaf_delay* $driver_name]} {
                dict lappend leaves [get_full_name $net] $arrival
            }
        }
        set means [dict create]
        dict for {name times} $leaves {
            dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
        set sorted [lsort -real [dict values $means]]
        if {![llength $sorted]} {
            continue
        }
        set last [expr {[llength $sorted] - 1}]
        set target [lindex $sorted [expr {int($percentile / 100.0 * $last)}]]
        puts [format "relevel: %s leaf means %.1f %.1f %.1f %.1f %.1f ps, target %.1f ps" $clock \
            [lindex $sorted 0] [lindex $sorted [expr {$last / 4}]] [lindex $sorted [expr {$last / 2}]] \
            [lindex $sorted [expr {3 * $last / 4}]] [lindex $sorted $last] $target]

        dict for {name mean} $means {
            set stages [expr {int(round(($mean - $target) / $stage_ps))}]
            if {$stages != 0} {
                lappend plan [list $clock $name $stages]
            }
        }
        dict set counts $clock [list 0 0 0]
    }

    # Every clock is planned before any stage is added or taken out.
    foreach entry $plan {
        lassign $entry clock name stages
        set net [$block findNet $name]
        if {$stages >= 0 || $net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set drive_inst [$driver getInst]
        set location [$drive_inst getLocation]
        set loads [expr {[llength [$net getITerms]] - 1}]
        for {set stage 0} {$stage < -$stages} {incr stage} {
            # Each further stage goes in between the driver and the last one.
            set cell [expr {$stage == 0 && $loads > $drive_loads ? $drive_buffer : $buffer}]
            add_leaf_stage $block $net $cell ${clock}_leaf_delay $location
            dict set counts $clock [lreplace [dict get $counts $clock] 1 1 [expr {[lindex [dict get $counts $clock] 1] + 1}]]
        }
    }
    foreach entry $plan {
        lassign $entry clock name stages
        set net [$block findNet $name]
        if {$stages <= 0 || $net eq "NULL"} {
            continue
        }
        # The stage next to the registers drives the leaf and stays.
        set chain [lrange [leaf_chain $net] 1 end]
        set take [expr {min($stages, [llength $chain])}]
        if {$take < $stages} {
            dict set counts $clock [lreplace [dict get $counts $clock] 2 2 [expr {[lindex [dict get $counts $clock] 2] + 1}]]
        }
        foreach inst [lrange $chain 0 [expr {$take - 1}]] {
            remove_chain_stage $inst
            dict set counts $clock [lreplace [dict get $counts $clock] 0 0 [expr {[lindex [dict get $counts $clock] 0] + 1}]]
        }
    }
    dict for {clock count} $counts {
        lassign $count removed added short
        puts "relevel: $clock $removed stages removed, $added added, $short leaves late beyond their stages"
    }
}
