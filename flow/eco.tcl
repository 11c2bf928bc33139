# ============================================================================
# eco.tcl : timing repair on the routed level
# ============================================================================

suppress_message STA 1212
source flow/load.tcl
source flow/report.tcl

read_db $build_dir/5_2_route.odb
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
# The kit has one extraction rule set. Read back from SPEF, it annotates
# both loaded corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_before.spef
read_spef $build_dir/5_3_eco_before.spef
set file [open $build_dir/reports/5_3_eco_before.txt w]
report_group_slack $file
report_group_slack $file min
close $file


# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches meets a buffer or a register first. Repair left
# a few ports wired straight to gates; each gets a buffer beside its pin.
proc buffer_port {block master bterm} {
    set net [$bterm getNet]
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # The port keeps its net, whose name the netlist gives the port, and the
    # cells move to the inner net behind the buffer.
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
}

set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $port_buffer_cell]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set buffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
        continue
    }
    # A register, buffer or inverter pin is fine; a gate is not, and a tie makes the
    # port a constant. An output is judged by its driver, an input by its loads.
    set bare 0
    set pins [$net getITerms]
    if {[$bterm getIoType] ne "INPUT"} {
        set pins [lmap iterm $pins {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    }
    foreach iterm $pins {
        set master [[$iterm getInst] getMaster]
        if {[regexp {^TIE} [$master getName]]} {
            set bare 0
            break
        }
        if {![regexp {^(BUF|INV)} [$master getName]] && ![$master isSequential]} {
            set bare 1
        }
    }
    if {$bare} {
        buffer_port $block $port_master $bterm
        lappend buffered [$bterm getName]
    }
}
puts "eco: [llength $buffered] port buffers: $buffered"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Sizing and pin swaps first, so that few cells move; hold buffers last,
# only where hold is missed, since the margin was built at the tree.
global_route -start_incremental
# The reroute below lengthens some nets again, so slew and setup are repaired
# with margins that the level's settings give.
set eco_slew_margin    [expr {[info exists eco_slew_margin_percent] ? $eco_slew_margin_percent : 0}]
set eco_setup_margin   [expr {[info exists eco_setup_margin_ps] ? $eco_setup_margin_ps : 0}]
if {[info exists eco_max_fanout]} {
    set_max_fanout $eco_max_fanout [current_design]
}
repair_design -slew_margin $eco_slew_margin
if {![info exists setup_repair_tns_percent]} {
    set setup_repair_tns_percent 100
}
if {$setup_repair_tns_percent > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap,buffer" -skip_last_gasp \
        -repair_tns $setup_repair_tns_percent
}
repair_timing -hold -hold_margin 0 -allow_setup_violations -max_buffer_percent 5
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Routing again from the repaired placement. An incremental route of the
# changed nets broke the clk_ring wiring (checkConnectivity) in a first
# attempt, so every signal wire is removed and routed afresh.
global_route -end_incremental
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_3_congestion.rpt
detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1

write_db $build_dir/5_3_eco.odb
