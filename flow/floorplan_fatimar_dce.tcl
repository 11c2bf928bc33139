# ============================================================================
# floorplan_fatimar_dce.tcl : top die, partitions, SRAMs and pins
# ============================================================================

# Blocks and SRAMs are given places on a 0.432 um grid in x (sites and M5
# tracks agree) and on whole rows in y. place_macro then moves each by less
# than a track pitch, so that its pins sit on the top's tracks.
set grid_x 0.432
proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set ordered {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Partitions in a row on the south edge with channels of at most 12 um, the
# band for east-west traffic above them, then the SRAM row and a 12 um edge.
set partitions [instances_of dce_channel]
lassign [size_of dce_channel] partition_width partition_height
lassign [size_of fakeram_256x128] mask_width sram_height

set partition_pitch [snap [expr {$partition_width + $channel_um}] $grid_x]
set partition_x0    [snap $channel_um $grid_x]
set partition_y     [expr {$core_margin_um + [snap [expr {$channel_um - $core_margin_um}] $row_height]}]
set die_width       [snap [expr {$partition_x0 + 3 * $partition_pitch + $partition_width + $channel_um}] $grid_x]
set row_y           [expr {$core_margin_um + [snap [expr {$partition_y + $partition_height + $band_um - $core_margin_um}] $row_height]}]
set die_height      [expr {$core_margin_um + [snap [expr {$row_y + $sram_height + $channel_um - $core_margin_um}] $row_height] + $core_margin_um}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_um $core_margin_um [expr {$die_width - $core_margin_um}] [expr {$die_height - $core_margin_um}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set index 0
foreach inst $partitions {
    place_fixed $inst [expr {$partition_x0 + $index * $partition_pitch}] $partition_y R0
    incr index
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The fill buffer takes the north-west corner. The tracker row follows to
# the east in pairs, the left macro mirrored, so the pins of each pair (on
# an unmirrored macro's west edge) face one shared channel. The row is
# ordered by mask word: word 0 of ways 0 and 1, of ways 2 and 3, the tags
# of ways 0 and 1, and of ways 2 and 3, then word 1 of ways 0 and 1, and of
# ways 2 and 3. Each bit of the hit and victim masks selects among the four
# ways of one word, and the write-back word returns to those four macros,
# so the selects and their write-back registers stay beside one group and
# only the way selects from the tag compare cross the row. Ordered by way
# (R018 to R023), each select took a bit from both ends of the row, and
# global routing overflowed where the mask words met the tag pairs.
proc place_pair {left right x y channel gap} {
    set left_width  [ord::dbu_to_microns [[$left getMaster] getWidth]]
    set right_width [ord::dbu_to_microns [[$right getMaster] getWidth]]
    set right_x [snap [expr {$x + $left_width + $channel + 0.431}] 0.432]
    place_fixed $left $x $y MY
    place_fixed $right $right_x $y R0
    return [snap [expr {$right_x + $right_width + $gap + 0.431}] 0.432]
}

set fill_srams [instances_of fakeram7_64x256]
set mask_srams [instances_of fakeram_256x128]
set tag_srams  [instances_of fakeram7_256x32]
lassign [size_of fakeram7_64x256] fill_width fill_height

set fill_y [expr {$core_margin_um + [snap [expr {$row_y + $sram_height - $fill_height - $core_margin_um}] $row_height]}]
set x [place_pair {*}$fill_srams $partition_x0 $fill_y $sram_channel_um $sram_gap_um]

# instances_of sorts by name: mask index 2 * way + word.
set pairs [list [list [lindex $mask_srams 0] [lindex $mask_srams 2]] \
                [list [lindex $mask_srams 4] [lindex $mask_srams 6]] \
                [lrange $tag_srams 0 1] [lrange $tag_srams 2 3] \
                [list [lindex $mask_srams 1] [lindex $mask_srams 3]] \
                [list [lindex $mask_srams 5] [lindex $mask_srams 7]]]
foreach pair $pairs {
    set x [place_pair {*}$pair $x $row_y $sram_channel_um $sram_gap_um]
}
if {$x > $die_width - $channel_um} {
    error "floorplan: the SRAM row ends at $x um, past the die"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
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

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Spread names evenly over a stretch of one edge, on the layer's tracks;
# below two tracks a pin, every other pin moves to the spare layer.
proc place_spread {edge names layer spare_layer from to die_width die_height} {
    set step [expr {($to - $from) / [llength $names]}]
    if {$step < 0.048} {
        error "floorplan: [llength $names] pins do not fit on the $edge edge between $from and $to um"
    }
    set split [expr {$step < 0.096}]
    set index 0
    foreach name $names {
        set pin_layer [expr {$split && $index % 2 ? $spare_layer : $layer}]
        set along [expr {$from + ($index + 0.5) * $step}]
        if {$edge in {north south}} {
            set location [list [track_of $pin_layer x $along] [expr {$edge eq "north" ? $die_height : 0.0}]]
            set size {0.024 0.192}
        } else {
            set location [list [expr {$edge eq "east" ? $die_width : 0.0}] [track_of $pin_layer y $along]]
            set size {0.192 0.024}
        }
        place_pin -pin_name $name -layer $pin_layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Controller pins straight below the partition pins they serve.
set index 0
foreach inst $partitions {
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match mc_* $name]} {
            continue
        }
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name "mc${index}[string range $name 2 end]" -layer [dict get $edge_pin_layers south] \
            -location [list [track_of [dict get $edge_pin_layers south] x $x] 0.0] -pin_size {0.024 0.192} -force_to_die_boundary
    }
    incr index
}

# Clocks, resets and test pins in the middle channel, below the clock and
# reset unit.
set middle_from [expr {$partition_x0 + $partition_pitch + $partition_width + 1.0}]
set middle_to   [expr {$partition_x0 + 2 * $partition_pitch - 1.0}]
place_spread south [concat clk_mem clk_ring rst_mem_n rst_ctl_n rst_far_n rst_ring_n scan_mode scan_en \
                        [bus scan_in 0 24] [bus scan_out 0 24]] \
    [dict get $edge_pin_layers south] M3 $middle_from $middle_to $die_width $die_height

# Host port and phase_ctl on the west edge above the partitions, the ring
# input beside partition 0.
set host_pins [concat phase_ctl host_rsp_valid host_rsp_ready host_rsp_write host_rsp_error [bus host_rsp_id 0 7] \
                   [bus host_rsp_data 0 511] host_req_valid host_req_ready host_req_write [bus host_req_id 0 7] \
                   [bus host_req_addr 0 33] [bus host_req_be 0 63] [bus host_req_data 0 511]]
place_spread west $host_pins [dict get $edge_pin_layers west] M6 \
    [expr {$partition_y + $partition_height + 1.0}] [expr {$die_height - 1.0}] $die_width $die_height
place_spread west [concat ring_in_valid [bus ring_in_data 0 7]] [dict get $edge_pin_layers west] M6 \
    [expr {$partition_y + $partition_height / 2 - 3.0}] [expr {$partition_y + $partition_height / 2 + 3.0}] $die_width $die_height
place_spread east [concat ring_out_valid [bus ring_out_data 0 7]] [dict get $edge_pin_layers east] M6 \
    [expr {$partition_y + $partition_height / 2 - 3.0}] [expr {$partition_y + $partition_height / 2 + 3.0}] $die_width $die_height

# Far port and phase_far on the west half of the north edge, over the fill
# buffer and fetch engine.
set far_pins [concat phase_far far_req_valid far_req_ready far_req_write [bus far_req_id 0 7] [bus far_req_addr 0 33] \
                  [bus far_req_be 0 63] [bus far_req_data 0 511] far_rsp_valid far_rsp_ready far_rsp_error \
                  [bus far_rsp_id 0 7] [bus far_rsp_data 0 511]]
place_spread north $far_pins [dict get $edge_pin_layers north] M3 1.0 [expr {$die_width / 2}] $die_width $die_height

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin slot: $unplaced"
}
