# ============================================================================
# port_buffers.tcl : buffers between ports and bare gates
# ============================================================================

# Every port that switches meets a buffer first: an input on its loads, an
# output at its driver, which may also be a register. Ports that are wired
# straight to gates, or inputs straight to registers, each get a buffer
# beside their pin.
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
    # A buffer or inverter pin is fine; a gate or a macro pin is not, and a tie makes the port a
    # constant. An output is judged by its driver, an input by its loads. A register may drive an
    # output, but it is no buffer for an input: sign-off's port_buffers check counts its pin as
    # logic (the partition's scan_in[3] and scan_in[4] in R053, which met only scan flops).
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
        # A hardened partition's pin is no buffer: its timing model marks
        # the partition sequential, and R046's sign-off found 2,596 top
        # ports wired straight to partition pins.
        set register_ok [expr {[$master isSequential] && [$bterm getIoType] ne "INPUT"}]
        if {[$master isBlock] || (![regexp {^(BUF|INV)} [$master getName]] && !$register_ok)} {
            set bare 1
        }
    }
    if {$bare} {
        buffer_port $block $port_master $bterm
        lappend buffered [$bterm getName]
    }
}
puts "port buffers: [llength $buffered]: $buffered"
