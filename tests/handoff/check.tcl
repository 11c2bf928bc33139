# ============================================================================
# check.tcl : read a hand-off SDC back on the hand-off netlist
# ============================================================================

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Whatever the reader prints between the markers is a complaint about the
# file, such as a name that matches nothing. A file that stops the reader
# is still checked as far as it was read.
puts "begin read_sdc"
set status [catch {read_sdc $::env(SDC)} message]
puts "end read_sdc"
if {$status} {
    puts "error read_sdc [string map {\n { }} $message]"
}

# ----------------------------------------------------------------------------
# Setup checks
# ----------------------------------------------------------------------------
# One category at a time, so that each count is the number of objects that
# category lists.
set categories {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks}
foreach category $categories {
    set flags {}
    foreach other $categories {
        lappend flags [expr {$other eq $category}]
    }
    set count 0
    foreach error [sta::check_timing_cmd {*}$flags] {
        puts "  [lindex $error 0]"
        foreach object [lrange $error 1 end] {
            puts "    $object"
            incr count
        }
        if {[llength $error] == 1} {
            incr count
        }
    }
    puts "check $category $count"
}

# ----------------------------------------------------------------------------
# Slack of each path group
# ----------------------------------------------------------------------------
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
puts "end check"
