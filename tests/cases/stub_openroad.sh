#!/usr/bin/env bash
# ============================================================================
# stub_openroad.sh : stands in for openroad in tests/stages/run.sh
# ============================================================================
# Written for that test: it does no design work. It notes each call in
# $BUILD_DIR/calls.txt and writes the database that the script named last on
# its command line would write. STUB_FAIL names a round output whose round
# fails; STUB_HANG one whose round waits until it is killed.
script=${@: -1}
echo "$script ${STAGE:-} ${ECO_OUTPUT:-}" >> "$BUILD_DIR/calls.txt"
case $script in
    flow/eco.tcl) echo "eco.tcl" > "$BUILD_DIR/5_3_eco.odb" ;;
    flow/extract.tcl) ;;
    flow/eco_corner.tcl)
        [ "${STUB_FAIL:-}" = "$ECO_OUTPUT" ] && exit 1
        [ "${STUB_HANG:-}" = "$ECO_OUTPUT" ] && sleep 600
        echo "$ECO_OUTPUT from $ECO_INPUT" > "$BUILD_DIR/$ECO_OUTPUT.odb" ;;
    *) echo "stub_openroad: no stand-in for $script" >&2; exit 1 ;;
esac
exit 0
