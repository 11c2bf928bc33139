# ============================================================================
# patch.tcl : slew and input-path touch-up on the routed level
# ============================================================================

suppress_message STA 1212
source flow/load.tcl
source flow/report.tcl

read_db $build_dir/5_3_eco.odb

# A level without routed-level repair passes its database on.
if {[info exists routed_repair] && !$routed_repair} {
    write_db $build_dir/5_4_patch.odb
    exit
}

set ::sdc_mode flow
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# From a session of their own (extract.tcl), since extraction here would
# leave the routing unusable for the detailed router. Each loaded corner
# reads them, as in eco.tcl.
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$corner_option $build_dir/5_3_eco.spef
}
set file [open $build_dir/reports/5_4_patch_before.txt w]
report_group_slack $file
report_group_slack $file min
puts $file "slew violations [sta::max_slew_violation_count]"
close $file

set block [ord::get_db_block]
set changed_nets {}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Locations
# ----------------------------------------------------------------------------
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc driver_location {net} {
    if {[llength [$net getBTerms]]} {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
        return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    return [pin_location [$net getFirstOutput]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Wide nets over the slew limit
# ----------------------------------------------------------------------------
# repair_design judges a net by its driver and by a Steiner estimate with the
# platform's mean wire resistance. A wide net routed mostly on M2 and M3 has
# about twice that resistance, so its far loads can break the limit while the
# driver, already the largest buffer, looks fine. Such a net is split here by
# location on the extracted slews, one buffer for each group of loads.
set split_fanout 24
set split_buffer BUFx6f_ASAP7_75t_SL

# Halves a list of {instance x y pin} along its longer side until no group
# holds more than size loads.
proc group_loads {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [group_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [group_loads [lrange $sorted $half end] $size]]
}

set report $build_dir/reports/5_4_patch_slew.txt
report_check_types -max_slew -violators -max_count 100000 -digits 1 > $report
set wide_nets {}
set weak_drivers {}
set channel [open $report]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> instance_name pin_name]} {
        continue
    }
    set instance [$block findInst $instance_name]
    if {$instance eq "NULL"} {
        continue
    }
    set net [[$instance findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] > $split_fanout + 1} {
        if {$net ni $wide_nets} {
            lappend wide_nets $net
        }
    } elseif {[$net getFirstOutput] ne "NULL" && [[$net getFirstOutput] getInst] ni $weak_drivers} {
        lappend weak_drivers [[$net getFirstOutput] getInst]
    }
}
close $channel

# ----------------------------------------------------------------------------
# Weak drivers of long nets
# ----------------------------------------------------------------------------
# A net with few loads can still break the slew limit on a long wire behind a
# small inverter or buffer (R054: INVx1 driving ring_out_data[4] over 77 um,
# 0.347 ns at SS in sign-off). The reroute after the routed repair lengthens
# such wires, so the driver is upsized here, on the extracted slews.
set strong_drive 4
set upsized_drivers {}
foreach instance $weak_drivers {
    set master [[$instance getMaster] getName]
    if {![regexp {^(INV|BUF)x(\d+)[a-z]*_(ASAP7_75t_\S+)$} $master -> kind drive suffix] || $drive >= $strong_drive} {
        puts "slew: [$instance getName] ($master) left as it is"
        continue
    }
    set stronger ${kind}x${strong_drive}_$suffix
    if {[[ord::get_db] findMaster $stronger] eq "NULL"} {
        puts "slew: no $stronger for [$instance getName]"
        continue
    }
    replace_cell [get_cells [$instance getName]] $stronger
    lappend upsized_drivers $instance
    puts "slew: [$instance getName] $master to $stronger"
}

# ----------------------------------------------------------------------------
# Input paths over-built for hold
# ----------------------------------------------------------------------------
# Hold buffers behind an input port were added at the tree, on estimated
# wires. Where such a path misses setup and its hold slack exceeds one
# buffer's fast-corner delay plus the hold margin, one buffer is taken out:
# the one whose two wires make the longest detour.
set patch_setup_margin_ps 15

# Single-load hold buffers that drive the pin, from the port side on.
proc hold_chain {pin} {
    set chain {}
    set iterm [sta::sta_to_db_pin $pin]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set instance [$driver getInst]
        if {![string match hold* [$instance getName]] || [llength [[$driver getNet] getITerms]] != 2} {
            break
        }
        set chain [linsert $chain 0 $instance]
        set iterm [$instance findITerm A]
    }
    return $chain
}

proc arrival_min {pin_name} {
    set pin [get_pins $pin_name]
    return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

set hold_removals {}
foreach pin [sta::endpoints] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set setup [get_property $pin slack_max]
    if {$setup >= $patch_setup_margin_ps} {
        continue
    }
    set chain [hold_chain $pin]
    if {![llength $chain] || ![llength [[[[lindex $chain 0] findITerm A] getNet] getBTerms]]} {
        continue
    }
    set hold [get_property $pin slack_min]

    set best ""
    set best_detour -1
    foreach instance $chain {
        set here [pin_location [$instance findITerm A]]
        set from [driver_location [[$instance findITerm A] getNet]]
        set to [pin_location [lindex [lmap iterm [[[$instance findITerm Y] getNet] getITerms] \
                                         {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]]
        set detour [expr {[distance $from $here] + [distance $here $to] - [distance $from $to]}]
        if {$detour > $best_detour} {
            set best $instance
            set best_detour $detour
        }
    }
    set name [$best getName]
    set delay [expr {[arrival_min $name/Y] - [arrival_min $name/A]}]
    set line [format "%s: setup %.1f ps, hold %.1f ps, %s %.1f ps and %.1f um of detour" \
        [get_full_name $pin] $setup $hold $name $delay $best_detour]
    if {$hold - $delay < $hold_margin_ps} {
        puts "kept $line"
    } else {
        puts "removed $line"
        lappend hold_removals $best
    }
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
set split_buffers {}
foreach net $wide_nets {
    set net_name [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [$iterm getInst] {*}[pin_location $iterm] [[$iterm getMTerm] getName]]
        }
    }
    set index 0
    foreach group [group_loads $loads $split_fanout] {
        set pins [lmap load $group {get_pins "[[lindex $load 0] getName]/[lindex $load 3]"}]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        insert_buffer -buffer_cell $split_buffer -net $net_name -load_pins $pins -location [list $x $y] \
            -buffer_name split_${net_name}_$index -net_name split_${net_name}_${index}_net
        set load [lindex $group 0]
        set driver [[[[lindex $load 0] findITerm [lindex $load 3]] getNet] getFirstOutput]
        lappend split_buffers [$driver getInst]
        incr index
    }
    lappend changed_nets $net
    puts "split $net_name: [llength $loads] loads in $index groups"
}

# The buffer's load moves to its input net, which keeps the port.
foreach buffer $hold_removals {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    lappend changed_nets $input
}
puts "patch: [llength $split_buffers] split buffers, [llength $hold_removals] hold buffers removed"

# ----------------------------------------------------------------------------
# Setup on the extracted parasitics
# ----------------------------------------------------------------------------
# The routing repair stage's margin does not always survive its own reroute
# (R042: clk_mem +3.5 ps before it, -9.6 ps after, on the line select into
# the down gearbox). What is left is mended by upsizing alone, so that only
# the resized cells move and only their nets are routed again.
set patch_setup_margin_ps 15
set resized {}
if {$patch_setup_margin_ps > 0} {
    set masters [dict create]
    foreach instance [$block getInsts] {
        dict set masters [$instance getName] [[$instance getMaster] getName]
    }
    repair_timing -setup -sequence "sizeup" -setup_margin $patch_setup_margin_ps -skip_last_gasp
    foreach instance [$block getInsts] {
        set name [$instance getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$instance getMaster] getName]} {
            lappend resized $instance
            foreach iterm [$instance getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && $net ni $changed_nets} {
                    lappend changed_nets $net
                }
            }
        }
    }
    puts "patch: [llength $resized] cells resized for setup"
}

# ----------------------------------------------------------------------------
# Clock leaf drivers
# ----------------------------------------------------------------------------
# Sign-off holds clock pins to 60 ps at TT, and no earlier stage judges clock
# pin slew. A leaf that spans the block gets the largest clock buffer where a
# pin reads over 70 ps at the slow corner (R053: the ungated clk_mem leaf, 20
# pins over 80 um behind a BUFx8, 83.2 ps at SS and 66.5 ps at TT, read 54.0
# ps at TT with a BUFx16f in a trial session).
set clock_pin_slew_ps 70
set clock_leaf_buffer BUFx16f_ASAP7_75t_L
set leaf_drivers {}
foreach pin [get_pins -hierarchical */CLK] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $clock_pin_slew_ps} {
        continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set instance [$driver getInst]
    set master [[$instance getMaster] getName]
    if {[regexp {^BUF} $master] && $master ne $clock_leaf_buffer && $instance ni $leaf_drivers} {
        lappend leaf_drivers $instance
        puts [format "clock leaf %s: %s to %s, %s at %.1f ps" [[$driver getNet] getName] $master \
            $clock_leaf_buffer [get_full_name $pin] $slew]
    }
}
foreach instance $leaf_drivers {
    replace_cell [get_cells [$instance getName]] $clock_leaf_buffer
    lappend resized $instance
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $changed_nets} {
            lappend changed_nets $net
        }
    }
}
puts "patch: [llength $leaf_drivers] clock leaf drivers resized"
foreach instance $upsized_drivers {
    lappend resized $instance
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $changed_nets} {
            lappend changed_nets $net
        }
    }
}
puts "patch: [llength $upsized_drivers] weak drivers upsized"

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------
# Only the new buffers and the resized cells may move.
set locked {}
set movable [concat $split_buffers $resized]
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

foreach buffer $split_buffers {
    lappend changed_nets [[$buffer findITerm Y] getNet]
}
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# A pin without an access point (DRT-1231) sends the routing to a new
# session, as in the routed repair rounds: the partition's patch stage
# stopped so on u_line_in.g_stage[0].stored_request[439]_reg/SE when the
# partition was built again from its synthesis at eight threads.
set output 5_4_patch
source flow/eco_route.tcl
