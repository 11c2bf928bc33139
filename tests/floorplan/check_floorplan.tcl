# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ============================================================================

# Run from the repository root in openroad, with LEVEL set. SETTINGS names
# the flow settings to check (default flow/config/LEVEL.tcl), DB the placed
# database (default build/LEVEL/3_place.odb). Exit status 1 on any miss.

# Misses that the design cannot meet are listed in tests/floorplan/misses.txt,
# one "LEVEL ITEM reason" a line. Such an item prints MISS and does not fail
# the run. A listed item that passes fails it, so the list stays current.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "dce_channel"}]
set listed_misses [dict create]
set channel [open tests/floorplan/misses.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(.+)$} $line -> miss_level miss_item reason]} {
        error "misses.txt: unreadable line: $line"
    }
    if {$miss_level eq $level} {
        dict set listed_misses $miss_item $reason
    }
}
close $channel

set failures 0
set misses 0
proc result {name ok detail} {
    global failures misses listed_misses
    if {[dict exists $listed_misses $name]} {
        if {$ok} {
            puts [format "%-4s %-28s %s" FAIL $name "$detail, but listed as a miss in misses.txt"]
            incr failures
        } else {
            puts [format "%-4s %-28s %s (listed: %s)" MISS $name $detail [dict get $listed_misses $name]]
            incr misses
        }
        return
    }
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc finish {} {
    global failures misses
    set summary [expr {$failures ? "$failures failed" : "all passed"}]
    puts "floorplan check: $summary, $misses listed misses"
    exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The specification's figures. Utilization may stray 2 points from 52%: the
# die is rounded to whole rows and sites (under 0.3 points), and the repair
# after global placement adds or removes buffers (1 to 2 points).
set targets {
    dce_channel {
        top_layer     M6
        supply_layer  M6
        utilization   0.52
        tolerance     0.02
        aspect        2.0
        chains        5
        first_port    0
        macros        0
        sides {
            mc_dn_*     south
            mc_up_*     south
            line_req_*  north
            line_rsp_*  north
            clk_*       north
            *_rst_n     north
            mem_phase   north
            ring_in_*   west
            ring_out_*  east
            scan_in*    west
            scan_mode   west
            scan_en     west
            scan_out*   east
        }
    }
    fatimar_dce {
        top_layer     M7
        supply_layer  M7
        chains        5
        first_port    20
        macros        14
        partitions    4
        channel_max   12.0
        sides {
            host_*      west
            phase_ctl   west
            ring_in_*   west
            far_*       north
            phase_far   north
            mc*         south
            clk_*       south
            rst_*       south
            scan_*      south
            ring_out_*  east
        }
    }
}
if {![dict exists $targets $level]} {
    result level 0 "no targets for $level"
    finish
}
set target [dict get $targets $level]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/config/$level.tcl"}]
if {[catch {source $settings} message]} {
    result settings 0 "$settings: $message"
    finish
}
result settings_top_layer [expr {$max_routing_layer eq [dict get $target top_layer]}] \
    "max_routing_layer $max_routing_layer, target [dict get $target top_layer]"
result settings_supply_layer [expr {$supply_pin_layer eq [dict get $target supply_layer]}] \
    "supply_pin_layer $supply_pin_layer, target [dict get $target supply_layer]"
result settings_scan_chains [expr {$scan_chains == [dict get $target chains]}] \
    "scan_chains $scan_chains, target [dict get $target chains]"
if {[dict exists $target utilization]} {
    result settings_utilization [expr {abs($utilization - [dict get $target utilization]) < 1e-6}] \
        "utilization $utilization, target [dict get $target utilization]"
    result settings_aspect [expr {abs(1.0 / $aspect_ratio - [dict get $target aspect]) < 1e-6}] \
        "width over height [expr {1.0 / $aspect_ratio}], target [dict get $target aspect]"
}

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$level/3_place.odb"}]
if {![file exists $database]} {
    result database 0 "$database is missing"
    finish
}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc um {value} {
    return [ord::dbu_to_microns $value]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# utilization: cells, taps and macros over the core
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
result placed [expr {$unplaced == 0}] "$unplaced instances not placed"
if {[dict exists $target utilization]} {
    set share [expr {$used / $core_area}]
    set goal  [dict get $target utilization]
    set slack [dict get $target tolerance]
    result utilization [expr {abs($share - $goal) <= $slack}] [format "%.3f, target %.2f +- %.2f" $share $goal $slack]
    set ratio [expr {double([$die dx]) / [$die dy]}]
    result aspect [expr {abs($ratio - [dict get $target aspect]) < 0.05}] [format "die %.2f x %.2f um, ratio %.3f" [um [$die dx]] [um [$die dy]] $ratio]
}

# routing layers: the database's limit and the pins' layers
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set limit [$block getMaxRoutingLayer]
result routing_layer [expr {$limit == $top_level}] "maximum routing level $limit, target $top_level"

# pin sides, and every signal pin below the top layer
set side_misses {}
set layer_misses {}
set supply_misses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne [dict get $target supply_layer]} {
                    lappend supply_misses "$name:[$layer getName]"
                }
                continue
            }
            if {[$layer getRoutingLevel] > $top_level} {
                lappend layer_misses "$name:[$layer getName]"
            }
            set side ""
            if {[$box yMax] >= [$die yMax]} {
                set side north
            } elseif {[$box yMin] <= [$die yMin]} {
                set side south
            } elseif {[$box xMin] <= [$die xMin]} {
                set side west
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
            }
            set want ""
            foreach {pattern edge} [dict get $target sides] {
                if {[string match $pattern $name]} {
                    set want $edge
                    break
                }
            }
            if {$want eq "" || $side ne $want} {
                lappend side_misses "$name:$side/$want"
            }
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend side_misses "$name:unplaced"
    }
}
result pin_sides [expr {![llength $side_misses]}] "[llength $side_misses] misses [lrange $side_misses 0 5]"
result pin_layers [expr {![llength $layer_misses]}] "[llength $layer_misses] above [dict get $target top_layer] [lrange $layer_misses 0 5]"
result supply_pins [expr {![llength $supply_misses]}] "[llength $supply_misses] supply pins off [dict get $target supply_layer] [lrange $supply_misses 0 5]"

# ----------------------------------------------------------------------------
# Partition: bit-sliced pin order
# ----------------------------------------------------------------------------
proc pin_x {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return ""
    }
    set box [$bterm getBBox]
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

if {$level eq "dce_channel"} {
    set worst 0.0
    set missing 0
    for {set bit 0} {$bit < 256} {incr bit} {
        set beat [pin_x $block "mc_dn_beat\[$bit\]"]
        set up   [pin_x $block "mc_up_beat\[$bit\]"]
        foreach line [list "line_req_data\[$bit\]" "line_req_data\[[expr {$bit + 256}]\]" \
                           "line_rsp_data\[$bit\]" "line_rsp_data\[[expr {$bit + 256}]\]"] {
            set x [pin_x $block $line]
            if {$x eq "" || $beat eq "" || $up eq ""} {
                incr missing
                continue
            }
            set worst [expr {max($worst, abs($x - $beat), abs($x - $up))}]
        }
    }
    result bit_slices [expr {$missing == 0 && $worst <= 1.0}] [format "beat bit to line bits at most %.3f um apart, limit 1.0" $worst]
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
set macros {}
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[string match fakeram* [[$inst getMaster] getName]]} {
            lappend macros $inst
        } else {
            lappend partitions $inst
        }
    }
}
result macro_count [expr {[llength $macros] == [dict get $target macros]}] "[llength $macros], target [dict get $target macros]"

# Every macro inside the core, on the manufacturing grid, fixed, and with a
# 2 um keep-out that no standard cell enters. place_macro moves a macro by
# less than a row so that its pins sit on tracks.
set halo [ord::microns_to_dbu 2.0]
set macro_misses {}
foreach inst [concat $macros $partitions] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_misses "$name:outside"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend macro_misses "$name:[$inst getPlacementStatus]"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend macro_misses "$name:off_grid"
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell [$inst getBBox]
    foreach macro [concat $macros $partitions] {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr intruders
            break
        }
    }
}
result macro_placement [expr {![llength $macro_misses]}] "[llength $macro_misses] misses [lrange $macro_misses 0 5]"
result keep_outs [expr {$intruders == 0}] "$intruders cells within 2 um of a macro"

# Tracker SRAMs flipped in pairs: the pins (on the west edge of an unflipped
# macro) of each neighbour pair face one shared channel.
if {[llength $macros]} {
    set row {}
    foreach inst $macros {
        if {![string match fakeram7_64x256 [[$inst getMaster] getName]]} {
            lappend row [list [[$inst getBBox] xMin] $inst]
        }
    }
    set row [lsort -integer -index 0 $row]
    set orientation_misses {}
    foreach {left right} $row {
        set left  [lindex $left 1]
        set right [lindex $right 1]
        if {$right eq "" || [$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
            lappend orientation_misses "[$left getName]:[$left getOrient]"
        }
    }
    result macro_orientation [expr {![llength $orientation_misses]}] "[llength $row] tracker macros, [llength $orientation_misses] pairs not facing"
}

# Partitions in a row on the south edge, in channel order, with channels of
# at most 12 um between neighbours and to the die edge.
if {[dict exists $target partitions]} {
    set order {}
    foreach inst $partitions {
        lappend order [list [[$inst getBBox] xMin] $inst]
    }
    set order [lsort -integer -index 0 $order]
    set gaps {}
    set previous [$die xMin]
    set names {}
    set low 0
    foreach entry $order {
        set box [[lindex $entry 1] getBBox]
        lappend gaps [um [expr {[$box xMin] - $previous}]]
        set previous [$box xMax]
        lappend names [[lindex $entry 1] getName]
        set low [expr {max($low, [um [expr {[$box yMin] - [$die yMin]}]])}]
    }
    lappend gaps [um [expr {[$die xMax] - $previous}]]
    set widest [tcl::mathfunc::max {*}$gaps]
    result partition_count [expr {[llength $partitions] == [dict get $target partitions]}] "[llength $partitions]"
    result partition_order [expr {$names eq [lsort $names]}] "$names"
    result partition_channels [expr {$widest <= [dict get $target channel_max] && $low <= [dict get $target channel_max]}] \
        [format "widest channel %.2f um, south margin %.2f um, limit %.1f" $widest $low [dict get $target channel_max]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from scan_in through buffers to an SI pin, from that
# flop's QN to the next SI, and so on to scan_out. Every scan flop belongs to
# exactly one chain, a chain holds one clock group, and no chain ends on a
# synchronizer's first stage.
proc next_scan_pins {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found $bterm
            }
        }
    }
    return $found
}

proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    set next [[$inst findITerm A] getNet]
                } elseif {[regexp {^ICG} $master]} {
                    set next [[$inst findITerm CLK] getNet]
                } else {
                    return [$inst getName]
                }
            }
        }
        set net $next
    }
    return unclocked
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QN} [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
result scan_swap [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flops, $plain_flops flops without scan"

set first [dict get $target first_port]
set in_chains 0
set chain_misses {}
set lengths {}
for {set chain $first} {$chain < $first + [dict get $target chains]} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_misses "$chain:no_input"
        continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {1} {
        set next [next_scan_pins $net]
        if {[llength $next] != 1} {
            lappend chain_misses "$chain:fork_after_$length"
            break
        }
        set pin [lindex $next 0]
        if {[string match *dbBTerm* $pin]} {
            set ended [expr {[$pin getName] eq "scan_out\[$chain\]"}]
            break
        }
        set inst [$pin getInst]
        incr length
        dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
        if {$length > $scan_flops} {
            lappend chain_misses "$chain:loop"
            break
        }
    }
    if {!$ended} {
        lappend chain_misses "$chain:no_output"
    }
    if {[dict size $clocks] > 1} {
        lappend chain_misses "$chain:clocks_[join [dict keys $clocks] ,]"
    }
    if {[string match *first_stage* $last]} {
        lappend chain_misses "$chain:ends_on_$last"
    }
    incr in_chains $length
    lappend lengths $length
}
# At the top, scan_out pins below the own chains are driven, through
# buffers, by a partition's scan_out of the number that its scan_in has.
set block_misses {}
for {set port 0} {$port < $first} {incr port} {
    set net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set found ""
    while {$net ne "NULL" && $found eq ""} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set found "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    set partition [expr {$port / 5}]
    if {$found ne "u_channel$partition/scan_out\[[expr {$port % 5}]\]"} {
        lappend block_misses "$port:$found"
    }
}
if {$first > 0} {
    result block_chains [expr {![llength $block_misses]}] "$first partition chains, [llength $block_misses] misses [lrange $block_misses 0 5]"
}

result scan_chains [expr {![llength $chain_misses]}] "lengths $lengths, [llength $chain_misses] misses [lrange $chain_misses 0 5]"
result scan_coverage [expr {$in_chains == $scan_flops}] "$in_chains of $scan_flops scan flops in chains"

finish
