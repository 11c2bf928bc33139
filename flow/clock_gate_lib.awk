# ============================================================================
# clock_gate_lib.awk : kit clock gates with an unconditional GCLK fall arc
# ============================================================================

# The kit's ICG cells give their CLK to GCLK fall arc the condition
# "(ENA) + (!ENA * SE)". With scan_en held at 1, OpenSTA then stops the
# gated clocks (9,085 unconstrained endpoints in the partition's shift mode)
# and can crash in its timing update. The condition is dropped, as in the
# flat timing test. Each sequential library holds ten such arcs.
/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational_fall;/ {
    found++
    $0 = ""
}

{
    previous = $0
    print
}

END {
    if (found != 10) {
        print "clock_gate_lib: " found + 0 " gate fall arcs, 10 expected" > "/dev/stderr"
        exit 1
    }
}
