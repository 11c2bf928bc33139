# ============================================================================
# eco_corner.tcl : one corner's repair round on a routed level
# ============================================================================

suppress_message STA 1212
source flow/load.tcl
source flow/report.tcl
source flow/config/${level}_hold.tcl
source flow/config/${level}_eco.tcl

set step   $::env(ECO_STEP)
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
if {[llength $corners] != 1} {
    error "eco_corner: one corner a session, got $corners"
}

read_db $build_dir/$input.odb
set ::sdc_mode flow
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Extracted parasitics, written by extract.tcl in a session of its own
read_spef $build_dir/$input.spef
set file [open $build_dir/reports/${output}_before.txt w]
report_group_slack $file
report_group_slack $file min
puts $file "slew violations [sta::max_slew_violation_count]"
puts $file "capacitance violations [sta::max_capacitance_violation_count]"
close $file

# ----------------------------------------------------------------------------
# State before the repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_pins [$net getName] [net_pins $net]
    }
}
# Nets that carry a detailed route now, so that a net whose route the
# incremental global router takes out is routed again (below).
set before_wired [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set before_wired [$net getName] 1
    }
}
set before_cells [dict create]
foreach instance [$block getInsts] {
    dict set before_cells [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM's clock pin aims at the mean late arrival of its unit's clk_ctl
# registers less sram_clock_lead_ps (as the tree stage sets it). Stages of
# root_delay_buffer go in front of the pin, made in the database (see
# clock_relevel.tcl), eco_sram_stage_ps each: a stage before the pin leaves
# the pin's drive to the new stage and adds one lightly loaded stage.
source flow/clock_relevel.tcl
proc align_sram_clocks {} {
    global sram_clock_lead_ps root_delay_buffer eco_sram_stage_ps
    set block [ord::get_db_block]
    set clk_ctl_pins [all_registers -clock clk_ctl -clock_pins]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set unit [lindex [split $name .] 0]
        set times {}
        foreach reg_pin $clk_ctl_pins {
            if {[string match $unit.* [get_full_name $reg_pin]]} {
                lappend times [get_property $reg_pin arrival_max_rise]
            }
        }
        if {![llength $times]} {
            error "eco_corner: no clk_ctl registers in $unit for $name"
        }
        set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram_clock_lead_ps}]
        set iterm [$inst findITerm clk]
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            error "eco_corner: no clock arrival at $name/clk"
        }
        set stages [expr {int(floor(($target - $arrival) / $eco_sram_stage_ps + 0.5))}]
        lassign [$iterm getAvgXY] ok x y
        set base [string map {\\ {} . _ [ _ ] _} $name]_clk_eco
        for {set k 0} {$k < $stages} {incr k} {
            add_leaf_stage $block [$iterm getNet] $root_delay_buffer $base [list $x $y]
        }
        set added [expr {$added + max(0, $stages)}]
        puts [format "eco: %s clock at %.1f ps, target %.1f ps, %d stages added" $name $arrival $target \
            [expr {max(0, $stages)}]]
    }
    return $added
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup and slew are repaired with the slow corner alone, hold with the fast
# one alone: with both loaded, a divided clock takes the slow corner's
# latency up to its divider at the fast corner too, which shows hold misses
# that sign-off does not see and hides others. The fast session cannot see
# what its delay cells cost at the slow corner, so a threshold round at the
# slow corner follows it.
#
# In incremental mode the global router takes out the detailed route of each
# net that it routes again, the nets of threshold swaps among them, and
# repair_timing stops with a segmentation fault outside that mode. Every net
# that loses its route so is routed again below, in each round.
global_route -start_incremental
switch $step {
    vt {
        # Threshold swaps only: the kit's L, R and SL cells share their
        # outline and pin shapes, so no cell moves; the swapped cells' nets
        # lose their routes to the incremental router and are routed again.
        repair_timing -setup -setup_margin $eco_setup_margin_ps -sequence "vt_swap" \
            -repair_tns 100 -skip_last_gasp
    }
    setup {
        # SRAM clock pins back to their targets on the extracted parasitics:
        # the tree stage counts their branches' delay stages on placement
        # parasitics, which put R049's routed tracker SRAMs up to 46 ps
        # ahead of their targets (the unit's mean clk_ctl arrival less the
        # specification's lead), and the worst clk_mem paths end at those
        # SRAMs' address pins.
        align_sram_clocks
        # Ports still wired straight to a gate or a partition pin get their
        # buffer here (a top routed before port_buffers.tcl counted
        # partition pins); the round places and routes them as new cells.
        if {[info exists port_buffer_cell]} {
            source flow/port_buffers.tcl
        }
        repair_design -slew_margin $eco_slew_margin_percent -cap_margin $eco_slew_margin_percent
        repair_timing -setup -setup_margin $eco_setup_margin_ps -sequence "sizeup,swap,buffer" \
            -repair_tns $eco_setup_tns_percent -skip_last_gasp
    }
    hold {
        unset_dont_use $hold_delay_cells
        repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $eco_hold_buffer_percent
        set_dont_use $hold_delay_cells
    }
    recover {
        repair_timing -setup -setup_margin $eco_setup_margin_ps -sequence "sizeup,swap" \
            -repair_tns $eco_setup_tns_percent -skip_last_gasp
    }
    default {
        error "eco_corner: unknown step $step"
    }
}

# ----------------------------------------------------------------------------
# Placement of the changed cells
# ----------------------------------------------------------------------------
# Only new and resized cells may move. A threshold swap keeps the cell's
# outline and pins, so it does not move.
proc cell_footprint {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set pins {}
    foreach mterm [$master getMTerms] {
        set box [$mterm getBBox]
        lappend pins [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list [$master getWidth] [$master getHeight] [lsort $pins]]
}
set movable {}
set swapped 0
foreach instance [$block getInsts] {
    set name [$instance getName]
    set master [[$instance getMaster] getName]
    if {![dict exists $before_cells $name]} {
        lappend movable $instance
    } elseif {[lindex [dict get $before_cells $name] 0] ne $master} {
        if {[cell_footprint [lindex [dict get $before_cells $name] 0]] eq [cell_footprint $master]} {
            incr swapped
        } else {
            lappend movable $instance
        }
    }
}
# The threshold round keeps only swaps within a footprint: a resize to
# another outline is undone, so that the round moves no cell.
if {$step eq "vt"} {
    foreach instance $movable {
        set name [$instance getName]
        if {![dict exists $before_cells $name]} {
            error "eco_corner: the threshold round added $name"
        }
        set before [lindex [dict get $before_cells $name] 0]
        puts "eco: $name resized from $before to [[$instance getMaster] getName], undone"
        $instance swapMaster [[ord::get_db] findMaster $before]
    }
    set movable {}
}

# Nets that the repair made or split carry no parasitics until the next
# round's extraction, so only a threshold round's figures here are exact.
set file [open $build_dir/reports/${output}_after.txt w]
puts $file "after the $step repair at $corners, before any routing"
report_group_slack $file
report_group_slack $file min
puts $file "slew violations [sta::max_slew_violation_count]"
puts $file "capacitance violations [sta::max_capacitance_violation_count]"
report_size $file
close $file

set locked {}
foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED" && $instance ni $movable} {
        $instance setPlacementStatus LOCKED
        lappend locked $instance
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach instance $locked {
    $instance setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
        lappend changed $net
    }
}
foreach instance $movable {
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $changed} {
            lappend changed $net
        }
    }
}
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $step at $corners, $swapped threshold swaps, [llength $movable] cells new or resized,\
    [llength $changed] nets routed again"

global_route -end_incremental
# A net that had a detailed route and has none now is routed again too.
set changed_names [dict create]
foreach net $changed {
    dict set changed_names [$net getName] 1
}
set unrouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [dict exists $before_wired $name]
        && ![dict exists $changed_names $name]} {
        lappend unrouted $net
    }
}
puts "eco: [llength $unrouted] more nets lost their route to the global router and are routed again"

# A round that changed nothing, and took out no route, keeps the routing.
if {![llength $changed] && ![llength $unrouted]} {
    write_db $build_dir/$output.odb
    exit
}
# Detailed routing of the changed nets, in this session and, if the router
# stops on a pin without an access point, in sessions of their own.
source flow/eco_route.tcl
