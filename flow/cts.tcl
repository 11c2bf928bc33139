# ============================================================================
# cts.tcl : clock trees, hold and setup repair
# ============================================================================

suppress_message STA 1212
source flow/load.tcl
source flow/report.tcl

read_db $build_dir/3_place.odb
set ::sdc_mode flow
read_sdc constraints/$level.sdc
source $platform_dir/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The platform estimates clock wires at 51 ohm/um, where M5 has 19. The tree
# is routed on M4 to the top layer, so it is sized for M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder hangs SRAM clock pins on a macro tree of their own, which
# lands them far from the registers that talk to them. They are taken off
# before the tree and joined to their registers' leaf nets after it.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set detached_block_pins {}
set ::tree_buffer_skip {}
if {[llength $block_masters] || [llength $macro_clock_pins]} {
    source flow/cts_top.tcl
    strengthen_clock_sources
}
if {[llength $block_masters]} {
    set detached_block_pins [detach_block_clock_pins]
}
if {[info exists clock_entry_port]} {
    gather_clock_sources $clock_entry_port $clock_entry_cells
}

clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -balance_levels \
    -repair_clock_nets \
    -apply_ndr none \
    {*}$cts_extra_args

# The tree's buffers are legalized before the leaves are measured: in a
# trial, legalizing them after the first levelling round moved whole clocks
# 40 ps later.
set_placement_padding -global -left 1 -right 1
detailed_placement
if {[info exists leaf_level_clocks]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    level_clock_leaves $leaf_level_clocks $clock_source_registers $root_delay_buffer $leaf_stage_ps \
        $leaf_level_percentile $leaf_level_rounds
}

# ----------------------------------------------------------------------------
# Balance between clocks
# ----------------------------------------------------------------------------
# Each clock gets a tree of its own, and the gated branches make some deeper
# than others. Registers that cross between the balanced clocks need them
# level, so the earlier roots are delayed by buffers at their ports. The
# registers that make other clocks take clk_mem ahead of that delay, or the
# clocks they make would move with it.
set entry_net {}
if {[info exists ::gathered_clock_cells]} {
    foreach inst $::gathered_clock_cells {
        $inst setPlacementStatus PLACED
    }
}
if {[info exists clock_entry_port]} {
    set entry_net [buffer_clock_port $clock_entry_port $clock_entry_buffer]
    buffer_generated_clock_sources $clock_entry_buffer
}
set kept {}
foreach pattern $clock_source_registers {
    foreach cell [get_cells -quiet $pattern] {
        set pin [get_pins [get_full_name $cell]/CLK]
        set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
        $iterm disconnect
        if {$entry_net ne {}} {
            $iterm connect [[ord::get_db_block] findNet [get_full_name $entry_net]]
        } else {
            $iterm connect [[ord::get_db_block] findNet [get_full_name [get_ports clk_mem]]]
        }
        lappend kept $pin
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock $balanced_clocks {
    set mean($clock) [clock_mean_latency $clock]
}
set latest [lindex [lsort -real -decreasing [lmap clock $balanced_clocks {set mean($clock)}]] 0]
foreach clock $balanced_clocks {
    # A port clock starts at its port's net, a generated one at its pin's.
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    if {[llength [get_ports -quiet [get_full_name $source]]]} {
        set root_net [get_nets [get_full_name $source]]
        if {$entry_net ne {} && [get_full_name $source] eq $clock_entry_port} {
            set root_net $entry_net
        }
    } else {
        set root_net [get_nets -of_objects $source]
    }
    # The stages stand beside the root's driver.
    set driver [get_cells -of_objects [get_pins -of_objects $root_net -filter "direction == output"]]
    if {[llength $driver]} {
        lassign [[[ord::get_db_block] findInst [get_full_name $driver]] getLocation] x y
    } else {
        set x [[[[ord::get_db_block] findBTerm [get_full_name $source]] getBBox] xMin]
        set y [[[[ord::get_db_block] findBTerm [get_full_name $source]] getBBox] yMin]
    }
    set root_location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

    # Stages go in by batches of about two thirds of the shortfall, since
    # each estimate of the parasitics takes several seconds at this size.
    set stages 0
    while {[set short [expr {$latest - [clock_mean_latency $clock]}]] > $root_stage_ps / 2 && $stages < $root_stage_limit} {
        set batch [expr {min($root_stage_limit - $stages, max(1, int(0.67 * $short / $root_stage_ps)))}]
        for {set step 0} {$step < $batch} {incr step} {
            set loads [get_pins -of_objects $root_net -filter "direction == input"]
            set loads [lmap pin $loads {expr {$pin in $kept ? [continue] : $pin}}]
            insert_buffer -buffer_cell $root_delay_buffer -net $root_net -load_pins $loads -buffer_name ${clock}_delay_$stages \
                -location $root_location
            incr stages
        }
        # The stages crowd the clock entry, so they are measured where the
        # legalizer puts them.
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "cts: %s mean latency %.1f ps after %d root stages" $clock [clock_mean_latency $clock] $stages]
}


# Partition clock pins and SRAM clock pins at the top
if {[llength $block_masters]} {
    # Each partition clock pin has a branch of its own from its clock's
    # source: the entry buffer for clk_mem, the mux for a divided clock.
    set branch_sources [dict create $clock_entry_port $entry_net]
    foreach {clock port wanted} $block_clock_targets {
        if {[get_property [get_clocks $clock] is_generated]} {
            dict set branch_sources $clock [get_nets -of_objects [lindex [get_property [get_clocks $clock] sources] 0]]
        }
    }
    route_block_clock_pins $detached_block_pins $branch_sources $clock_entry_port
    balance_block_clock_pins
}
if {[llength $macro_clock_pins]} {
    attach_macro_clock_pins $macro_clock_pins
}

detailed_placement

# The SRAM drivers load the tree buffers that they tap, and the root stages
# and legalizing move some leaves again, so the leaves are levelled once more.
if {[info exists leaf_level_clocks]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    level_clock_leaves $leaf_level_clocks $clock_source_registers $root_delay_buffer $leaf_stage_ps \
        $leaf_level_percentile $leaf_trim_rounds
}
if {[llength $macro_clock_pins] && [info exists clock_entry_port]} {
    give_back_root_stages
}
write_db $build_dir/4_1_tree.odb

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set file [open $build_dir/reports/4_1_tree.txt w]
report_clock_latencies $file
close $file
