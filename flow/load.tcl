# ============================================================================
# load.tcl : settings and timing libraries for a session
# ============================================================================

set level        $::env(LEVEL)
set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
source flow/config/$level.tcl

if {[info commands set_thread_count] ne ""} {
    set_thread_count $::env(THREADS)
}

# ----------------------------------------------------------------------------
# Timing views, slow corner
# ----------------------------------------------------------------------------
foreach lib [lsort [glob $::env(LIB_DIR)/*.lib]] {
    read_liberty $lib
}
foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}
foreach master $block_masters {
    read_liberty build/$master/$master.lib
}

source $platform_dir/liberty_suppressions.tcl
