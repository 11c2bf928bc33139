# ============================================================================
# session.tcl : flat timing of both levels, one mode and corner
# ============================================================================

suppress_msg 1212

set report_dir $::env(REPORT_DIR)
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set figures    [open $report_dir/figures.txt w]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lib [lsort [glob $::env(LIB_DIR)/*.lib]] {
    read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The partition's Liberty view is never read, so each u_channelN can only
# link to the partition netlist. The driver removes taps and fillers, and
# checks the log for any other cell that links as a black box.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design fatimar_dce

foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1} {
        puts $figures "link $instance missing 0"
        continue
    }
    set leaves [llength [get_cells -quiet -filter "ref_name !~ FILLER* && ref_name !~ TAPCELL* && ref_name !~ DECAP*" \
                             $instance/*]]
    if {[get_property $cell is_hierarchical] && [get_property $cell ref_name] eq "dce_channel" && $leaves > 0} {
        puts $figures "link $instance netlist $leaves"
    } else {
        puts $figures "link $instance unresolved $leaves"
    }
}
flush $figures

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Read before the constraints, as in the sign-off, so that the mean clock
# arrival is measured on the routed wires. Read again after them, because
# OpenSTA times an output load that is set after the SPEF wrongly until the
# SPEF is read again.
proc read_parasitics {partitions} {
    read_spef $::env(TOP_SPEF)
    foreach instance $partitions {
        read_spef -path $instance $::env(PARTITION_SPEF)
    }
}

read_parasitics $partitions

# ----------------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the top's registers.
# The sign-off times the top with the partitions and SRAMs as macros, whose
# pins the sign-off's at_mean_arrival procedure leaves out. Linked flat, that procedure
# would also average in the partitions' registers and the SRAMs' clock pins,
# and pick a reference register inside a partition. So once the constraints
# source the sign-off's procedures, at_mean_arrival is replaced by flat_mean_arrival, which
# takes the same mean over the top's own registers, with the sign-off's own
# edge and latency procedures, and returns the register nearest to it.
proc flat_mean_arrival {clock} {
    global flat_latencies partitions figures
    set name [get_full_name [get_clocks $clock]]

    # Latencies of every clock, measured once
    if {![info exists flat_latencies]} {
        foreach other [all_clocks] {
            if {![$other is_virtual]} {
                set_propagated_clock $other
            }
        }
        sta::worst_slack_cmd max
        set flat_latencies {}
        foreach pin [all_registers -clock_pins] {
            set instance [$pin instance]
            if {[string match fakeram* [[$instance cell] name]]
                || [lsearch -exact $partitions [lindex [split [get_full_name $instance] /] 0]] >= 0} {
                continue
            }
            set vertex [lindex [$pin vertices] 0]
            set edge [::clock_arrival::active_edge $vertex]
            if {$edge eq ""} {
                continue
            }
            dict for {label corners} [::clock_arrival::at_vertex $vertex $edge] {
                dict set flat_latencies $label $pin [lindex $corners 1]
            }
        }
    }
    if {![dict exists $flat_latencies $name]} {
        error "flat_mean_arrival: $name reaches none of the top's registers"
    }

    # Mean, and the rising register nearest to it
    set latencies [dict get $flat_latencies $name]
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    set ranked {}
    dict for {pin latency} $latencies {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $rising $name]} {
            set arrival [lindex [dict get $rising $name] 1]
            lappend ranked [list [expr {abs($arrival - $mean)}] [get_full_name $pin] $pin $arrival]
        }
    }
    if {![llength $ranked]} {
        error "flat_mean_arrival: $name reaches every register of the top inverted"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label pin arrival
    puts $figures [format "reference %s %s registers %d mean %.1f arrival %.1f" $name $label \
        [dict size $latencies] [expr {$mean * 1e12}] [expr {$arrival * 1e12}]]
    flush $figures
    return [list -clock $name -reference_pin $pin]
}

# Stand-in, installed after the sign-off's procedures are sourced
trace add execution source leave {apply {{command code result operation} {
    if {$code == 0 && [file normalize [lindex $command end]] eq "/opt/signoff/sdc.tcl"} {
        rename ::at_mean_arrival {}
        interp alias {} ::at_mean_arrival {} ::flat_mean_arrival
    }
}}}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$::env(MODE) eq "func"} {
    read_sdc tests/flat/flat_ring.sdc
}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    puts $figures "clock [get_full_name $clock] period [get_property $clock period]"
}

read_parasitics $partitions
report_parasitic_annotation -report_unannotated > $report_dir/annotation.txt

# A driver without a load (a tie cell or a tree's dummy load left open) has
# no wire in the SPEF and no delay to annotate, so it is counted apart.
proc leaf_loads {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        return 0
    }
    set count 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {![$other is_hierarchical] && [$other is_load]} {
            incr count
        }
    }
    $pins finish
    return $count
}

set unannotated 0
set dangling    0
set file [open $report_dir/annotation.txt]
while {[gets $file line] >= 0} {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [leaf_loads $pin] == 0} {
        incr dangling
    } else {
        incr unannotated
    }
}
close $file
puts $figures "parasitics unannotated $unannotated dangling $dangling"
flush $figures

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
puts $figures "groups [sta::path_group_names]"

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 -no_line_splits \
    > $report_dir/setup_paths.txt
report_checks -path_delay max -group_path_count 1000000 -slack_max 0 -format end -digits 1 -no_line_splits \
    > $report_dir/setup_endpoints.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 -no_line_splits \
    > $report_dir/hold_paths.txt
report_checks -path_delay min -group_path_count 1000000 -slack_max 0 -format end -digits 1 -no_line_splits \
    > $report_dir/hold_endpoints.txt
check_setup -verbose -unconstrained_endpoints > $report_dir/unconstrained.txt

# ----------------------------------------------------------------------------
# Partition clock insertion
# ----------------------------------------------------------------------------
# Insertion is the rising arrival at each register's clock pin, counted
# from the top's clk_mem pin, without derates, so it is the built tree's.
unset_timing_derate

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} {
        dict set clock_pins [get_full_name [get_cells -of_objects $pin]] \
            [list [get_full_name $clocks] [get_property $pin arrival_max_rise]]
    }
}

foreach instance $partitions {
    set arrivals [dict create]
    dict for {register entry} $clock_pins {
        lassign $entry clock arrival
        if {[string match $instance/* $register] && [string is double -strict $arrival] && abs($arrival) < 1e20} {
            dict lappend arrivals $clock $arrival
        }
    }
    dict for {clock values} $arrivals {
        puts $figures [format "insertion %s %s registers %d mean %.1f min %.1f max %.1f" $instance $clock \
            [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

# Launch and capture insertion at each crossing between clk_mem and a
# divided clock
set divided [get_clocks -quiet {clk_ctl clk_far}]
if {[llength $divided]} {
    foreach {from to} [list clk_mem $divided $divided clk_mem] {
        foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                              -group_path_count 1000000 -endpoint_path_count 1] {
            set start [get_property $path_end startpoint]
            set end   [get_property $path_end endpoint]
            if {[$start is_top_level_port] || [$end is_top_level_port]} {
                continue
            }
            set launch  [get_full_name [get_cells -of_objects $start]]
            set capture [get_full_name [get_cells -of_objects $end]]
            if {![dict exists $clock_pins $launch] || ![dict exists $clock_pins $capture]} {
                continue
            }
            lassign [dict get $clock_pins $launch] launch_clock launch_arrival
            lassign [dict get $clock_pins $capture] capture_clock capture_arrival
            puts $figures [format "crossing %s %s %.1f %s %s %.1f" $capture $capture_clock $capture_arrival \
                $launch $launch_clock $launch_arrival]
        }
    }
}

puts $figures "done"
close $figures
