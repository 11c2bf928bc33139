# ============================================================================
# extract.tcl : parasitics of a routed stage
# ============================================================================

source flow/load.tcl

read_db $build_dir/$::env(STAGE).odb

# Extraction merges the wires' shapes in the database, which the detailed
# router then reads as broken nets. A stage that routes again reads this
# SPEF instead of extracting in its own session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(STAGE).spef
