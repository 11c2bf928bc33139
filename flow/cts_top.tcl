# ============================================================================
# cts_top.tcl : partition and SRAM clock pins at the top
# ============================================================================

# ----------------------------------------------------------------------------
# Divided clock sources
# ----------------------------------------------------------------------------
# Between the clk_mem tree and each divided clock's root lie the divider
# register, an inverter and the test mux. They belong to no tree, so neither
# the tree builder nor the repairs size them, and synthesis left an INVx1
# driving the wire to the mux (550 ps of slew in a first build). Each
# inverter or buffer that drives a test mux becomes the strong LVT one.
proc strengthen_clock_sources {} {
    global clock_source_inverter clock_source_buffer clock_source_mux clock_source_registers clock_divider_cell
    global clock_gate_cells
    if {[info exists clock_divider_cell]} {
        foreach pattern $clock_source_registers {
            foreach cell [get_cells -quiet $pattern] {
                set master [get_property $cell ref_name]
                if {$master ne $clock_divider_cell} {
                    replace_cell $cell $clock_divider_cell
                    puts "cts: [get_full_name $cell] $master became $clock_divider_cell"
                }
            }
        }
    }

    # Clock gates
    # The RTL's ICGx1 (RVT) took 40 to 100 ps at the slow corner between the
    # tree and its gated subtree (R044), on every gated register's path.
    if {[info exists clock_gate_cells]} {
        set swapped 0
        foreach {from to} $clock_gate_cells {
            foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $from" *] {
                replace_cell $cell $to
                incr swapped
            }
        }
        puts "cts: $swapped clock gates resized"
    }
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            continue
        }
        set mux [get_cells -of_objects [lindex [get_property $clock sources] 0]]
        if {[info exists clock_source_mux] && [get_property $mux ref_name] ne $clock_source_mux} {
            puts "cts: [get_full_name $mux] [get_property $mux ref_name] became $clock_source_mux for [get_name $clock]"
            replace_cell $mux $clock_source_mux
        }
        foreach pin [get_pins -of_objects $mux -filter "direction == input"] {
            set net [get_nets -of_objects $pin]
            foreach driver [get_pins -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                set master [get_property $cell ref_name]
                if {[string match INVx* $master]} {
                    replace_cell $cell $clock_source_inverter
                } elseif {[string match BUFx* $master]} {
                    replace_cell $cell $clock_source_buffer
                } else {
                    continue
                }
                puts "cts: [get_full_name $cell] $master became [get_property $cell ref_name] for [get_name $clock]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# A partition's registers must see clk_mem at its target insertion from the
# top's clk_mem pin, and each divided clock level with it. The partition's
# own mean insertion comes with its timing views, and buffers are added in
# front of each clock pin until the pin arrives that much earlier.
proc partition_latency {master clock} {
    set report build/$master/${master}_latency.txt
    set file [open $report r]
    set text [read $file]
    close $file
    if {![regexp "latency $clock +registers +\[0-9\]+ +min +\[-0-9.\]+ +mean +(\[-0-9.\]+)" $text -> mean]} {
        error "cts: no $clock latency in $report"
    }
    return $mean
}

proc pin_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        error "cts: no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

proc balance_block_clock_pins {} {
    global block_masters block_clock_targets root_delay_buffer root_stage_ps
    foreach master $block_masters {
        foreach inst [get_cells -filter "ref_name == $master" *] {
            # The registers behind every pin land at the target, or at the
            # latest pin's registers where one already lies beyond it.
            set target 0
            foreach {clock port wanted} $block_clock_targets {
                set reach [expr {[pin_arrival [get_pins [get_full_name $inst]/$port]] + [partition_latency $master $clock]}]
                set target [expr {max($target, $wanted, $reach)}]
            }
            foreach {clock port wanted} $block_clock_targets {
                set inner [partition_latency $master $clock]
                set pin [get_pins [get_full_name $inst]/$port]
                # The delay stands ahead of the branch's last repeater, so that
                # the pin keeps the strong driver that the partition's views
                # assume.
                set last [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
                set feed [get_pins -of_objects $last -filter "direction == input"]
                set stages 0
                while {[set short [expr {$target - $inner - [pin_arrival $pin]}]] > $root_stage_ps / 2 && $stages < 40} {
                    set batch [expr {min(40 - $stages, max(1, int(0.67 * $short / $root_stage_ps)))}]
                    for {set step 0} {$step < $batch} {incr step} {
                        insert_buffer -buffer_cell $root_delay_buffer -load_pins $feed \
                            -buffer_name [get_full_name $inst]_${port}_delay_$stages
                        incr stages
                    }
                    estimate_parasitics -placement
                }
                puts [format "cts: %s/%s arrives at %.1f ps, registers at %.1f ps after %d stages (target %.1f ps)" \
                    [get_full_name $inst] $port [pin_arrival $pin] [expr {[pin_arrival $pin] + $inner}] $stages $target]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM's clock arrives the lead ahead of the mean of the clk_ctl
# registers of its unit. The tracker's SRAMs thereby read early enough for
# the lookup, and every SRAM input gains that lead as hold margin.
proc tree_buffers {net_name} {
    set found {}
    set pending [list [[ord::get_db_block] findNet $net_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match CLKBUF* $master]} {
                continue
            }
            # Partition branches serve their pins alone.
            set skip 0
            foreach pattern $::tree_buffer_skip {
                if {[string match $pattern [$inst getName]]} {
                    set skip 1
                    break
                }
            }
            if {$skip} {
                continue
            }
            # Delay stages are passed but never tapped: the load of an SRAM's
            # driver on a BUFx4f made its registers up to 36 ps late.
            set tap [expr {![string match *_delay* [$inst getName]]}]
            if {[info exists ::tree_tap_skip]} {
                foreach pattern $::tree_tap_skip {
                    if {[string match $pattern [$inst getName]]} {
                        set tap 0
                    }
                }
            }
            set output [$inst findITerm Y]
            set next [$output getNet]
            if {$next ne "NULL"} {
                if {$tap} {
                    lappend found $inst
                }
                lappend pending $next
            }
        }
    }
    return $found
}

# SRAMs on clk_mem take their clock from a trunk buffer at the end of the
# root stages, ahead of the register tree. Tapped into the tree's upper
# levels, their drivers loaded it and put clk_mem's registers 27 ps later,
# and the mask SRAMs of the second word, up to 293 um from their tap, came
# 40 to 90 ps after their targets (R046).
proc sram_trunk {target} {
    global sram_trunk_cell sram_trunk_reserve_ps clock_entry_port
    if {[info exists ::sram_trunk]} {
        return $::sram_trunk
    }
    # The latest root stage that leaves the branches their reserve
    set last {}
    foreach stage [root_stage_chain $clock_entry_port] {
        if {[pin_arrival [get_pins [$stage getName]/Y]] <= $target - $sram_trunk_reserve_ps || $last eq {}} {
            set last $stage
        }
    }
    if {$last eq {}} {
        error "cts: no root stages on $clock_entry_port for the SRAM trunk"
    }
    set block [ord::get_db_block]
    set input [[$last findITerm Y] getNet]
    set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $sram_trunk_cell] sram_clock_trunk]
    lassign [$last getLocation] x y
    $trunk setLocation $x $y
    $trunk setPlacementStatus PLACED
    [$trunk findITerm A] connect $input
    [$trunk findITerm Y] connect [odb::dbNet_create $block sram_clock_trunk_net]
    estimate_parasitics -placement
    puts [format "cts: SRAM trunk after %s, %.1f ps" [$last getName] [pin_arrival [get_pins sram_clock_trunk/Y]]]
    set ::sram_trunk $trunk
    return $trunk
}

proc attach_macro_clock_pins {macro_clock_pins} {
    global sram_clock_lead_ps sram_tap_early_ps block_pin_driver block_pin_step_um root_delay_buffer root_stage_ps
    global sram_trunk_cell clock_entry_port
    foreach entry $macro_clock_pins {
        lassign $entry iterm net_name
        set inst [$iterm getInst]
        set unit [lindex [split [$inst getName] .] 0]
        set times {}
        foreach reg_pin [all_registers -clock clk_ctl -clock_pins] {
            if {[string match $unit.* [get_full_name $reg_pin]]} {
                lappend times [pin_arrival $reg_pin]
            }
        }
        if {![llength $times]} {
            error "cts: no clk_ctl registers in $unit for [$inst getName]"
        }
        set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram_clock_lead_ps}]
        dict set ::sram_clock_targets [$inst getName] $target

        # The SRAM taps the nearest tree buffer that is early enough, through
        # a driver of its own beside that buffer, and delay stages in front of
        # its pin make up the rest.
        lassign [$iterm getAvgXY] ok x0 y0
        set best {}
        set best_distance 1e30
        set earliest {}
        set earliest_arrival 1e30
        set candidates [tree_buffers $net_name]
        if {[info exists sram_trunk_cell] && $net_name eq $clock_entry_port} {
            set candidates [list [sram_trunk $target]]
        }
        foreach buffer $candidates {
            set arrival [pin_arrival [get_pins [$buffer getName]/Y]]
            if {$arrival < $earliest_arrival} {
                set earliest_arrival $arrival
                set earliest $buffer
            }
            if {$arrival > $target - $sram_tap_early_ps} {
                continue
            }
            lassign [$buffer getLocation] x y
            set distance [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $buffer
            }
        }
        if {$best eq {}} {
            set best $earliest
        }
        if {$best eq {}} {
            error "cts: no tree buffer on $net_name for [$inst getName]"
        }
        $iterm connect [[$best findITerm Y] getNet]
        estimate_parasitics -placement
        set pin [get_pins [$inst getName]/clk]
        lassign [$best getLocation] bx by
        set base [string map {\\ {} . _ [ _ ] _} [$inst getName]]_clk

        # The branch from a distant tap gets a repeater every step, from the
        # pin back to the driver. Unbuffered, 170 to 250 um of wire gave
        # the mask SRAMs of the second word 240 to 360 ps of clock slew at
        # the typical corner and put them up to 200 ps behind their target
        # (R035). It runs down the SRAM's pin channel first and then along
        # the band: along the SRAM row the repeaters landed on the macros,
        # and were legalized far off (R046, 40 to 50 ps a step).
        set bx [ord::dbu_to_microns $bx]
        set by [ord::dbu_to_microns $by]
        set px [ord::dbu_to_microns $x0]
        set py [ord::dbu_to_microns $y0]
        set length [expr {abs($bx - $px) + abs($by - $py)}]
        set repeaters [expr {int(ceil($length / $block_pin_step_um)) - 1}]
        set load $pin
        for {set k 0} {$k < $repeaters} {incr k} {
            set d [expr {$k * $block_pin_step_um}]
            set rise [expr {abs($by - $py)}]
            if {$d <= $rise} {
                set x $px
                set y [expr {$py + ($by > $py ? $d : -$d)}]
            } else {
                set x [expr {$px + ($bx > $px ? 1 : -1) * min($d - $rise, abs($bx - $px))}]
                set y $by
            }
            insert_buffer -buffer_cell $block_pin_driver -load_pins $load -buffer_name ${base}_repeater_$k \
                -location [list $x $y]
            set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
            set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        }
        insert_buffer -buffer_cell $block_pin_driver -load_pins $load -buffer_name ${base}_driver \
            -location [list $bx $by]
        estimate_parasitics -placement
        set stages 0
        while {[set short [expr {$target - [pin_arrival $pin]}]] > $root_stage_ps / 2 && $stages < 40} {
            set batch [expr {min(40 - $stages, max(1, int(0.67 * $short / $root_stage_ps)))}]
            for {set step 0} {$step < $batch} {incr step} {
                insert_buffer -buffer_cell $root_delay_buffer -load_pins $pin -buffer_name ${base}_delay_$stages \
                    -location [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
                incr stages
            }
            estimate_parasitics -placement
        }
        lappend ::tree_buffer_skip ${base}_*
        puts [format "cts: %s clock from %s (%.0f um away, %d repeaters) with %d stages, %.1f ps against a target of %.1f ps" \
            [$inst getName] [$best getName] $best_distance $repeaters $stages [pin_arrival $pin] $target]
    }
}

# ----------------------------------------------------------------------------
# Clock entry
# ----------------------------------------------------------------------------
# clk_mem enters in the channel between two partitions. The dividers, their
# select inverters and the test muxes are gathered where that channel meets
# the band above the partitions, so that neither the port's wire nor a
# divided clock's wire crosses the die before its tree starts (in R011 those
# wires cost about 450 ps ahead of the trees).
proc clock_entry_point {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "cts: no port $port"
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [[$block getCoreArea] yMin]
    global block_masters
    foreach inst [$block getInsts] {
        if {[lsearch -exact $block_masters [[$inst getMaster] getName]] >= 0} {
            set y [expr {max($y, [[$inst getBBox] yMax])}]
        }
    }
    return [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 2.0}]]
}

proc gather_clock_sources {port patterns} {
    set ::gathered_clock_cells {}
    lassign [clock_entry_point $port] x y
    set block [ord::get_db_block]
    set cells {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            lappend cells $cell
        }
    }
    # One level of drivers of the dividers' data and the muxes' inputs comes
    # along, so that the feedback and select wires stay short.
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [get_full_name $pin] eq ""} {
                continue
            }
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set driving [get_cells -of_objects $driver]
                if {[llength [get_pins -quiet [get_full_name $driving]/CLK]] \
                    || [string match TIE* [get_property $driving ref_name]]} {
                    continue
                }
                if {[lsearch -exact [lmap c $cells {get_full_name $c}] [get_full_name $driving]] < 0} {
                    lappend cells $driving
                }
            }
        }
    }
    set moved 0
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set dx [expr {($moved % 6) * 1.5 - 3.75}]
        set dy [expr {($moved / 6) * 0.27}]
        $inst setLocation [ord::microns_to_dbu [expr {$x + $dx}]] [ord::microns_to_dbu [expr {$y + $dy}]]
        # The tree builder moved a mux that was left PLACED back to its sinks.
        $inst setPlacementStatus FIRM
        lappend ::gathered_clock_cells $inst
        incr moved
    }
    puts [format "cts: %d clock source cells gathered at (%.1f, %.1f) um" $moved $x $y]
}

# A strong buffer where the port's wire leaves the channel drives the clock's
# root and the dividers. Returns its output net.
proc buffer_clock_port {port cell} {
    lassign [clock_entry_point $port] x y
    set net [get_nets [get_full_name [get_ports $port]]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
        -buffer_name ${port}_entry -net_name ${port}_entry
    set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
    set entry [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    # The entry feeds the root delay, so an SRAM that tapped it took over 20
    # delay stages of its own (R044). The walk passes it without tapping it.
    lappend ::tree_tap_skip ${port}_entry*
    set ::clock_entry_net [get_full_name $entry]
    puts "cts: $port enters through ${port}_entry ($cell) at ($x, $y) um"
    return $entry
}

# ----------------------------------------------------------------------------
# Test clock taps
# ----------------------------------------------------------------------------
# In func mode a divided clock leaves its divider register, which the entry
# net clocks ahead of clk_mem's root stages. In the test modes the mux passes
# clk_mem instead, and the tree builder made that input a sink of the clk_mem
# tree, behind the root stages and the tree: in R035 the divided trees came
# some 340 ps after clk_mem's leaves in shift mode (hold -367 ps inside the
# tracker, removal -297 ps at the far synchronizer). Each mux's test input is
# moved to the root stage chain, as many stages from the entry as stand for
# the divider's clock-to-output and the inverter after it (R035, slow corner:
# 85.8 and 12.4 ps, against 15 to 18 ps a stage).
proc tap_test_clock_inputs {entry_net} {
    global test_clock_inputs test_clock_tap_stages root_delay_buffer clock_entry_port
    set block [ord::get_db_block]
    set net [$block findNet [get_full_name $entry_net]]
    set taken 0
    while {$taken < $test_clock_tap_stages} {
        set stages {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $root_delay_buffer
                && [string match ${clock_entry_port}_delay_* [$inst getName]]} {
                lappend stages $inst
            }
        }
        if {[llength $stages] == 0} {
            break
        }
        if {[llength $stages] > 1} {
            error "cts: [$net getName] drives [llength $stages] root stages"
        }
        set net [[[lindex $stages 0] findITerm Y] getNet]
        incr taken
    }
    foreach name $test_clock_inputs {
        set pin [get_pins $name]
        set iterm [$block findITerm [get_full_name $pin]]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        set left [llength [lmap other [$old getITerms] {expr {[$other isInputSignal] ? 1 : [continue]}}]]
        puts "cts: $name taken from [$old getName] ($left loads left) to [$net getName], $taken root stages from the entry"
    }
}

# ----------------------------------------------------------------------------
# Partition clock pins off the tree
# ----------------------------------------------------------------------------
# The partitions' clock pins are not sinks of the tree: their registers lie
# 300 ps or more behind the pin, so a pin wants the clock well ahead of the
# top's own registers. They are taken off before the tree and joined after it
# to the tree buffer nearest to them that arrives early enough; delay stages
# then bring their registers to the target.
proc detach_block_clock_pins {} {
    global block_masters block_clock_targets
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $block_masters [[$inst getMaster] getName]] < 0} {
            continue
        }
        foreach {clock port wanted} $block_clock_targets {
            set iterm [$inst findITerm $port]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "cts: [$inst getName]/$port has no net"
            }
            lappend detached [list $iterm [$net getName] $clock $wanted]
            $iterm disconnect
        }
    }
    return $detached
}

proc route_block_clock_pins {detached sources entry_port} {
    global block_pin_driver block_pin_source block_pin_step_um test_clock_inputs
    # The root stages stand by now, so the test muxes take their taps first.
    if {[info exists test_clock_inputs]} {
        tap_test_clock_inputs [dict get $sources $entry_port]
    }
    lassign [clock_entry_point $entry_port] ex ey
    set block [ord::get_db_block]
    set firsts [dict create]
    set ends {}
    foreach entry $detached {
        lassign $entry iterm net_name clock wanted
        set inst [$iterm getInst]
        set port [[$iterm getMTerm] getName]
        set source [$block findNet [get_full_name [dict get $sources $clock]]]
        $iterm connect $source
        estimate_parasitics -placement
        # The branch runs up from the pin to the band above the partitions
        # and along it to the entry, with a repeater every step.
        lassign [$iterm getAvgXY] ok px py
        set px [ord::dbu_to_microns $px]
        set py [ord::dbu_to_microns $py]
        set rise [expr {abs($ey - $py)}]
        set length [expr {$rise + abs($ex - $px)}]
        set count [expr {max(1, int(ceil($length / $block_pin_step_um)))}]
        set load [get_pins [$inst getName]/$port]
        set pin $load
        set base [string map {\\ {} . _ [ _ ] _} [$inst getName]]_${port}
        lappend ::tree_buffer_skip ${base}_branch_* [$inst getName]_${port}_delay_*
        for {set k 0} {$k < $count} {incr k} {
            set d [expr {$k * $block_pin_step_um}]
            if {$d <= $rise} {
                set x $px
                set y [expr {$py + ($ey > $py ? $d : -$d)}]
            } else {
                set x [expr {$px + ($ex > $px ? 1 : -1) * min($d - $rise, abs($ex - $px))}]
                set y $ey
            }
            insert_buffer -buffer_cell $block_pin_driver -load_pins $load -buffer_name ${base}_branch_$k \
                -location [list $x $y]
            set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
            set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        }
        dict lappend firsts $clock $load
        lappend ends [list $inst $port $clock $wanted $count $length]
    }

    # One strong buffer beside each source drives its clock's branches, so
    # that the mux or the entry buffer sees a single extra load.
    dict for {clock loads} $firsts {
        lappend ::tree_buffer_skip ${clock}_branches*
        set net [dict get $sources $clock]
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        lassign [[$block findInst [get_full_name $driver]] getLocation] x y
        insert_buffer -buffer_cell $block_pin_source -net $net -load_pins [concat {*}$loads] -buffer_name ${clock}_branches \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    estimate_parasitics -placement
    foreach end $ends {
        lassign $end inst port clock wanted count length
        set pin [get_pins [$inst getName]/$port]
        puts [format "cts: %s/%s through %d repeaters over %.0f um, pin at %.1f ps against %.1f ps" [$inst getName] \
            $port $count $length [pin_arrival $pin] [expr {$wanted - [partition_latency [[$inst getMaster] getName] $clock]}]]
    }
}

# A divided clock's mux is a small cell; a strong buffer beside it drives the
# wire to the tree's root buffer.
proc buffer_generated_clock_sources {cell} {
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            continue
        }
        set source [lindex [get_property $clock sources] 0]
        set net [get_nets -of_objects $source]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $source]]]
        lassign [$inst getLocation] x y
        set name [get_name $clock]_source
        insert_buffer -buffer_cell $cell -net $net -load_pins $loads -buffer_name $name -net_name $name \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        puts "cts: [get_name $clock] leaves [get_full_name $source] through $name"
    }
}

# ----------------------------------------------------------------------------
# Leaf levelling
# ----------------------------------------------------------------------------
# The tree builder balances the branches behind clock gates against the free
# ones only coarsely: in R015 a free clk_ctl branch of the fetch engine was
# clocked 190 ps before the gated clk_far branch that it feeds, which left
# 9,400 hold misses. Each leaf net of a clock whose registers arrive more than
# half a stage earlier than the given percentile of the clock's leaves is
# delayed at its driver.
#
# The stages of one leaf are inserted on one spot, and legalizing them can
# string them out over tens of microns (R018: clk_far leaves moved 60 ps after
# they were levelled). Each round is therefore legalized before the next one
# measures.
proc level_clock_leaves {clocks skip_cells buffer stage_ps percentile rounds} {
    global leaf_drive_buffer leaf_drive_loads
    set skip [dict create]
    foreach pattern $skip_cells {
        foreach cell [get_cells -quiet $pattern] {
            dict set skip [get_full_name $cell] 1
        }
    }

    # Registers of the clocks generated from a clock are left out of it.
    set others [dict create]
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
                dict set others [get_full_name $pin] [get_name $clock]
            }
        }
    }

    # The target is taken in the first round and kept, since each round's
    # rounding and legalizing would otherwise raise the percentile again.
    set targets [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set delayed_total 0
        foreach clock $clocks {
            set leaves [dict create]
            set leaf_pins [dict create]
            foreach pin [all_registers -clock $clock -clock_pins] {
                # SRAM and partition clock pins have targets of their own.
                set name [get_full_name $pin]
                if {![string match */CLK $name]
                    || [dict exists $skip [get_full_name [get_cells -of_objects $pin]]]
                    || ([dict exists $others $name] && [dict get $others $name] ne $clock)} {
                    continue
                }
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq ""} {
                    continue
                }
                set arrival [get_property $pin arrival_max_rise]
                if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
                    continue
                }
                dict lappend leaves [get_full_name $net] $arrival
                dict lappend leaf_pins [get_full_name $net] $pin
            }
            set means {}
            dict for {name times} $leaves {
                lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            }
            if {![llength $means]} {
                continue
            }
            set sorted [lsort -real $means]
            set last [expr {[llength $sorted] - 1}]
            if {![dict exists $targets $clock]} {
                dict set targets $clock [lindex $sorted [expr {int($percentile / 100.0 * $last)}]]
            }
            set target [dict get $targets $clock]
            puts [format "cts: %s leaf means %.1f %.1f %.1f %.1f %.1f ps at 0, 25, 50, 75 and 100%%" $clock \
                [lindex $sorted 0] [lindex $sorted [expr {$last / 4}]] [lindex $sorted [expr {$last / 2}]] \
                [lindex $sorted [expr {3 * $last / 4}]] [lindex $sorted $last]]
            set delayed 0
            dict for {name times} $leaves {
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                set stages [expr {int(($target - $mean) / $stage_ps + 0.5)}]
                if {$stages < 1} {
                    continue
                }
                set net [get_nets $name]
                set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
                if {![llength $driver]} {
                    continue
                }
                # The stages stand beside the leaf's driver.
                set driver_name [get_full_name [get_cells -of_objects $driver]]
                set cell [[ord::get_db_block] findInst $driver_name]
                if {$cell eq "NULL"} {
                    set cell [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $driver_name]]
                }
                set location {}
                if {$cell ne "NULL"} {
                    lassign [$cell getLocation] x y
                    set location [list -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
                }
                # Only this clock's registers on the net are delayed, since the
                # same net may also drive clock gates and their branches.
                # The stage next to the registers drives the whole leaf, so it
                # gets a stronger cell: with the delay cell, leaves of 13 to 20
                # registers had 60 to 90 ps of clock slew at the typical corner
                # (R035).
                set loads [dict get $leaf_pins $name]
                for {set stage 0} {$stage < $stages} {incr stage} {
                    set cell [expr {$stage == 0 && [llength $loads] > $leaf_drive_loads ? $leaf_drive_buffer : $buffer}]
                    insert_buffer -buffer_cell $cell -net $net -load_pins $loads {*}$location \
                        -buffer_name ${clock}_leaf_delay
                    set inserted [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
                    set loads [get_pins -of_objects [get_cells -of_objects $inserted] -filter "direction == input"]
                }
                incr delayed
            }
            puts [format "cts: %s leaves levelled to %.1f ps, %d of %d delayed in round %d" $clock $target $delayed \
                [dict size $leaves] $round]
            incr delayed_total $delayed
        }
        if {!$delayed_total} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
}

# ----------------------------------------------------------------------------
# Root stages given back
# ----------------------------------------------------------------------------
# The SRAM drivers load the tree buffers that they tap, so after the taps one
# clock can lie a stage behind the others (R046: clk_mem registers at 630 ps,
# clk_ctl and clk_far at 607 and 605). Its root stages nearest the tree are
# taken out again, and its SRAM pins get delay stages back to their targets.
proc root_stage_chain {clock} {
    global root_delay_buffer
    set block [ord::get_db_block]
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    if {[llength [get_ports -quiet [get_full_name $source]]]} {
        set net [$block findNet $::clock_entry_net]
    } else {
        set net [$block findNet [get_full_name [get_nets -of_objects $source]]]
    }
    set chain {}
    while {$net ne "NULL"} {
        set next {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $root_delay_buffer
                && [string match ${clock}_delay_* [$inst getName]]} {
                set next $inst
            }
        }
        if {$next eq {}} {
            break
        }
        lappend chain $next
        set net [[$next findITerm Y] getNet]
    }
    return $chain
}

proc remove_stage {inst} {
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

proc give_back_root_stages {} {
    global balanced_clocks root_stage_ps root_delay_buffer
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set removed 0
    while {$removed < 4} {
        set means {}
        foreach clock $balanced_clocks {
            lappend means [list $clock [clock_mean_latency $clock]]
        }
        set means [lsort -real -index 1 $means]
        lassign [lindex $means end] latest latest_mean
        set spread [expr {$latest_mean - [lindex $means 0 1]}]
        puts [format "cts: %s latest at %.1f ps, %.1f ps after the earliest" $latest $latest_mean $spread]
        set chain [root_stage_chain $latest]
        if {$spread < 0.75 * $root_stage_ps || [llength $chain] <= $::test_clock_tap_stages} {
            break
        }
        remove_stage [lindex $chain end]
        incr removed
        estimate_parasitics -placement
    }
    if {!$removed} {
        return
    }
    # SRAM pins back to their targets
    dict for {cell_name target} $::sram_clock_targets {
        set pin [get_pins $cell_name/clk]
        set base [string map {\\ {} . _ [ _ ] _} $cell_name]_clk_back
        lassign [[[[ord::get_db_block] findInst $cell_name] findITerm clk] getAvgXY] ok x y
        set stages 0
        while {$target - [pin_arrival $pin] > $root_stage_ps / 2 && $stages < 8} {
            insert_buffer -buffer_cell $root_delay_buffer -load_pins $pin -buffer_name ${base}_$stages \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr stages
            estimate_parasitics -placement
        }
        if {$stages} {
            puts [format "cts: %s clock at %.1f ps after %d stages back (target %.1f ps)" $cell_name \
                [pin_arrival $pin] $stages $target]
        }
    }
    detailed_placement
}
