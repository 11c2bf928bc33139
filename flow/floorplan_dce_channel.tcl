# ============================================================================
# floorplan_dce_channel.tcl : partition die and bit-sliced pin order
# ============================================================================

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# The outline was fixed at RTL freeze, and the top's floorplan depends on it.
# Later RTL changes therefore raise the utilization instead of the die.
set die_width   [lindex $die_size_um 0]
set die_height  [lindex $die_size_um 1]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_um $core_margin_um [expr {$die_width - $core_margin_um}] [expr {$die_height - $core_margin_um}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pin slots on the north and south edges
# ----------------------------------------------------------------------------
# Both edges share one row of slots, so a column holds the same bits on each:
# line bits j and j + 256 (request and response) on the north edge stand
# above beat bit j of the down and up links on the south edge, and each
# byte's enables and write mask sit at the start of its column. The line
# request and down-link sideband fill the west end, the response and up-link
# sideband the east end, and the clocks, resets and mem_phase the middle.
set end_slots  66
set byte_slots 36
set mid_slots  8

proc pad_slots {names count} {
    if {[llength $names] > $count} {
        error "floorplan: [llength $names] pins for $count slots"
    }
    return [concat $names [lrepeat [expr {$count - [llength $names]}] ""]]
}

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc byte_column {edge byte} {
    set slots [lrepeat 36 ""]
    if {$edge eq "north"} {
        set slots [lreplace $slots 0 3 "line_req_be\[$byte\]" "line_req_be\[[expr {$byte + 32}]\]" \
                                       "line_rsp_be\[$byte\]" "line_rsp_be\[[expr {$byte + 32}]\]"]
    } else {
        lset slots 1 "mc_dn_mask\[$byte\]"
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        set low  [expr {8 * $byte + $bit}]
        set high [expr {$low + 256}]
        set slot [expr {4 + 4 * $bit}]
        if {$edge eq "north"} {
            set slots [lreplace $slots $slot [expr {$slot + 3}] "line_req_data\[$low\]" "line_req_data\[$high\]" \
                                                                "line_rsp_data\[$low\]" "line_rsp_data\[$high\]"]
        } else {
            lset slots $slot "mc_dn_beat\[$low\]"
            lset slots [expr {$slot + 2}] "mc_up_beat\[$low\]"
        }
    }
    return $slots
}

set north [pad_slots [concat line_req_valid line_req_ready [bus line_req_op 0 2] [bus line_req_id 0 7] \
                          [bus line_req_entry 0 5] [bus line_req_addr 0 31]] $end_slots]
set south [pad_slots [concat mc_dn_valid mc_dn_credit [bus mc_dn_beat 256 319]] $end_slots]
for {set byte 0} {$byte < 32} {incr byte} {
    if {$byte == 16} {
        lappend north {*}[pad_slots {clk_ring ring_rst_n clk_ctl ctl_rst_n clk_mem mem_rst_n mem_phase} $mid_slots]
        lappend south {*}[pad_slots {} $mid_slots]
    }
    lappend north {*}[byte_column north $byte]
    lappend south {*}[byte_column south $byte]
}
lappend north {*}[pad_slots [concat line_rsp_valid line_rsp_ready [bus line_rsp_kind 0 2] [bus line_rsp_id 0 7] \
                                 [bus line_rsp_entry 0 5] line_rsp_error] $end_slots]
lappend south {*}[pad_slots [concat mc_up_valid mc_up_credit [bus mc_up_beat 256 319]] $end_slots]

# ----------------------------------------------------------------------------
# Pin placement
# ----------------------------------------------------------------------------
# Slots are spread evenly along the edge and each pin goes to the nearest
# track of its layer. Below two tracks a slot, the odd slots move to M3.
proc track_of {layer axis position} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$axis eq "x"} {
        set coords [$grid getGridX]
    } else {
        set coords [$grid getGridY]
    }
    set origin [ord::dbu_to_microns [lindex $coords 0]]
    set pitch  [ord::dbu_to_microns [expr {[lindex $coords 1] - [lindex $coords 0]}]]
    return [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
}

proc place_edge {edge slots layer spare_layer die_width die_height corner} {
    set step  [expr {($die_width - 2 * $corner) / [llength $slots]}]
    set split [expr {$step < 0.096}]
    if {$step < 0.048} {
        error "floorplan: $edge edge needs [expr {[llength $slots] * 0.048 + 2 * $corner}] um"
    }
    set y [expr {$edge eq "north" ? $die_height : 0.0}]
    set index 0
    foreach name $slots {
        if {$name ne ""} {
            set pin_layer [expr {$split && $index % 2 ? $spare_layer : $layer}]
            set x [track_of $pin_layer x [expr {$corner + ($index + 0.5) * $step}]]
            place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
                -pin_size {0.024 0.192} -force_to_die_boundary
        }
        incr index
    }
}

set corner_um 1.0
place_edge north $north [dict get $edge_pin_layers north] M3 $die_width $die_height $corner_um
place_edge south $south [dict get $edge_pin_layers south] M3 $die_width $die_height $corner_um

# Ring and scan pins on the side edges, ten M4 tracks apart. The ring sits
# at mid height; scan pins lie low, towards the top's test pins.
proc place_side {edge names layer die_width y_start} {
    set x [expr {$edge eq "east" ? $die_width : 0.0}]
    set y $y_start
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x [track_of $layer y $y]] \
            -pin_size {0.192 0.024} -force_to_die_boundary
        set y [expr {$y + 0.48}]
    }
}

set middle [expr {$die_height / 2 - 2.4}]
place_side west [concat ring_in_valid [bus ring_in_data 0 7]] [dict get $edge_pin_layers west] $die_width $middle
place_side east [concat ring_out_valid [bus ring_out_data 0 7]] [dict get $edge_pin_layers east] $die_width $middle
place_side west [concat scan_mode scan_en [bus scan_in 0 4]] [dict get $edge_pin_layers west] $die_width 4.0
place_side east [bus scan_out 0 4] [dict get $edge_pin_layers east] $die_width 4.0

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin slot: $unplaced"
}
