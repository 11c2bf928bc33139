# ============================================================================
# handoff.tcl : constraints of one mode and corner, in plain SDC
# ============================================================================

suppress_message STA 1212
source flow/load.tcl

read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Project constraints
# ----------------------------------------------------------------------------
# One corner is loaded, as in sign-off, so that each port budget counts from
# that corner's mean clock arrival.
if {[llength $corners] != 1} {
    error "handoff: load one corner, not '$corners'"
}
set corner $corners
set mode   $::env(MODE)
set ::clock_tree_built 1
set ::sdc_mode $mode
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------
# A port delay with -reference_pin counts from the clock's arrival at that
# register, late for -max and early for -min, at either end of the path.
# Without it, a delay counts from the clock's edge and, for a generated
# clock, from its insertion at its own pin: late for an input's -max and an
# output's -min, early otherwise. The written delay is the budget plus the
# difference at an input, and less it at an output.
proc clock_arrival {pin clock_name side} {
    set edge_time [[sta::find_clock $clock_name] time rise]
    set arrivals {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock_name} {
            lappend arrivals [expr {[$path arrival] - $edge_time}]
        }
    }
    $paths finish
    if {![llength $arrivals]} {
        error "handoff: no propagated $clock_name rise arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [tcl::mathfunc::$side {*}$arrivals]]
}

proc reference_shift {command reference_name clock_name side} {
    set reference [sta::find_pin $reference_name]
    if {$reference eq "NULL"} {
        error "handoff: reference pin $reference_name not found"
    }
    set clock [get_clocks $clock_name]
    set insertion_side $side
    if {$command eq "set_output_delay"} {
        set insertion_side [expr {$side eq "max" ? "min" : "max"}]
    }
    set insertion 0.0
    if {[get_property $clock is_generated]} {
        set insertion [clock_arrival [lindex [get_property $clock sources] 0] $clock_name $insertion_side]
    }
    return [expr {[clock_arrival $reference $clock_name $side] - $insertion}]
}

# The arrivals are read from the timing graph, so it is brought up to date
# first.
report_worst_slack -max -digits 2
set raw $build_dir/${level}_${mode}_$corner.raw.sdc
write_sdc -no_timestamp -digits 4 $raw

set pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] ((?:-(?:rise|fall|min|max|add_delay) )+)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set input  [open $raw r]
set sdc    $build_dir/${level}_${mode}_$corner.sdc
set output [open $sdc.part w]
puts $output "# $level, $mode mode, $corner corner: written from 6_final.odb with its SPEF"
puts $output "# Times in ps and capacitances in fF. Port delays count from each clock's"
puts $output "# ideal edge at the clock port and hold that corner's clock arrival. A bound"
puts $output "# into an output port is less the same arrival as the port's output delay."
puts $output "set_units -time ps -capacitance fF"

# A bounded path into an output port is timed against the port's output
# delay alone, without the reference arrival. So each set_max_delay or
# set_min_delay whose -to names such ports is written once for each port,
# with the arrival that left its output delay taken off the bound too.
set bound_pattern {^set_(max|min)_delay (.*) -to (\[get_ports \{[^\}]+\}\]|\[list (?:\[get_ports \{[^\}]+\}\] ?)+\]) (-?[0-9.]+)$}
set output_arrivals [dict create]
set bounded  [dict create]
set resolved 0
set bounds   0
while {[gets $input line] >= 0} {
    set command $line
    while {[string index $command end] eq "\\" && [gets $input next] >= 0} {
        append command \n $next
    }
    set flat [regsub -all {\\\n\s*} $command { }]

    if {[regexp $bound_pattern $flat -> side prefix targets bound]} {
        incr bounds
        set ports {}
        foreach {words port} [regexp -all -inline {get_ports \{([^\}]+)\}} $targets] {
            lappend ports $port
        }
        set arrivals {}
        foreach port $ports {
            set arrival 0.0
            if {[dict exists $output_arrivals $port $side]} {
                set arrival [lsort -unique [dict get $output_arrivals $port $side]]
                if {[llength $arrival] != 1} {
                    error "handoff: $port has output delays from several reference arrivals: $arrival"
                }
            }
            lappend arrivals $arrival
        }
        if {[lsort -unique $arrivals] eq "0.0"} {
            puts $output $command
            continue
        }
        foreach port $ports arrival $arrivals {
            puts $output [format "set_%s_delay %s -to \[get_ports {%s}\] %.4f" $side $prefix $port [expr {$bound - $arrival}]]
            dict set bounded $port $side 1
        }
        continue
    }
    if {[regexp {^set_(max|min)_delay } $flat]} {
        incr bounds
    }

    if {[string first -reference_pin $flat] < 0} {
        puts $output $command
        continue
    }
    if {![regexp $pattern $flat -> command_name delay clock flags reference ports]} {
        error "handoff: unexpected line from write_sdc: $command"
    }
    if {$bounds} {
        error "handoff: a port delay after the path bounds: $command"
    }
    # A delay written once serves both sides, and gets one line for each.
    set has_min [expr {[lsearch -exact $flags -min] >= 0}]
    set has_max [expr {[lsearch -exact $flags -max] >= 0}]
    if {$has_min && $has_max} {
        error "handoff: -min and -max on one line: $command"
    } elseif {$has_min} {
        set sides min
    } elseif {$has_max} {
        set sides max
    } else {
        set sides {min max}
        set flags "-min $flags"
    }
    regexp {get_ports \{([^\}]+)\}} $ports -> port
    foreach side $sides {
        set arrival [reference_shift $command_name $reference $clock $side]
        if {$command_name eq "set_input_delay"} {
            set value [expr {$delay + $arrival}]
        } else {
            set value [expr {$delay - $arrival}]
            dict lappend output_arrivals $port $side [format %.4f $arrival]
        }
        set side_flags [regsub -- {-m(in|ax) } $flags "-$side "]
        puts $output [format "%s %.4f -clock \[get_clocks {%s}\] %s%s" $command_name $value $clock $side_flags $ports]
    }
    incr resolved
}
close $input
close $output
file delete $raw
puts "handoff: $resolved port delays resolved in [file tail $sdc], [dict size $bounded] ports in bounds"

# A port that ends a bounded path from an exception without it in -to would
# lose its bound by the arrival.
dict for {port sides} $output_arrivals {
    foreach side {max min} {
        set slack [sta::endpoint_slack [sta::find_pin $port] "path delay" $side]
        if {$slack < 1e20 && ![dict exists $bounded $port $side]} {
            error "handoff: $port ends a bounded path whose -to does not name it"
        }
    }
}

# ----------------------------------------------------------------------------
# Slack under the project constraints
# ----------------------------------------------------------------------------
# Worst setup and hold slack of each path group, which the read-back check
# prints too.
foreach group [lsort [sta::path_group_names]] {
    foreach side {max min} {
        set worst ""
        foreach pin [sta::endpoints] {
            set slack [sta::endpoint_slack $pin $group $side]
            if {$slack < 1e20 && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        if {$worst ne ""} {
            puts [format "slack %-12s %s %.2f" [string map {" " _} $group] $side $worst]
        }
    }
}

file rename -force $sdc.part $sdc
