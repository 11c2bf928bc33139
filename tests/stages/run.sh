#!/usr/bin/env bash
# ============================================================================
# run.sh : a stage cut off by a session's end runs again, from its last round
# ============================================================================
# Usage, from the repository root: tests/stages/run.sh [--selftest]
# Runs the top's eco stage of flow/flow.mk with tests/cases/stub_openroad.sh
# for openroad, in a build folder of its own and without the partition's
# views (PARTITION_VIEWS empty):
#   1. the hold round (third) fails: make fails, rounds 1 and 2 are kept;
#   2. the stage again: eco.tcl and rounds 1 and 2 are not run again, and the
#      last round is killed (SIGKILL) while it runs, so 5_3_eco.odb is left
#      newer than the stage's stamp;
#   3. make again must run the stage, and only the last round: one extract
#      and one eco_corner call, and 5_3_eco.odb is the last round's;
#   4. make again runs nothing.
# --selftest removes the stage's .partial marker after step 2, as a flow
# without it would leave things, and expects step 3 to find the stage taken
# as done: the test must then fail.

set -u
selftest=0
[ "${1:-}" = --selftest ] && selftest=1
command -v make > /dev/null || { echo "FAIL stages make not found"; exit 1; }
out=$(pwd)/build/stages$([ $selftest = 1 ] && echo _selftest)
rm -rf "$out"; mkdir -p "$out/logs"
echo "detailed routes" > "$out/5_2_route.odb"
run_make() {
    make -f flow/flow.mk LEVEL=fatimar_dce THREADS=1 BUILD_DIR="$out" \
        PARTITION_VIEWS= OPENROAD="$(pwd)/tests/cases/stub_openroad.sh" -o "$out/5_2_route.odb" eco
}
fail() { echo "FAIL stages: $*"; exit 1; }

: > "$out/calls.txt"
STUB_FAIL=5_3_eco_3_hold run_make > "$out/make1.log" 2>&1 && fail "step 1: make passed on a failing round"
[ -f "$out/5_3_eco_2_setup.odb" ] || fail "step 1: round 2 wrote no database"

: > "$out/calls.txt"
STUB_HANG=5_3_eco_4_vt setsid bash -c "$(declare -f run_make); out='$out'; run_make" > "$out/make2.log" 2>&1 &
for _ in $(seq 1 100); do grep -q 5_3_eco_4_vt "$out/calls.txt" 2> /dev/null && break; sleep 0.1; done
grep -q "eco_corner.tcl  5_3_eco_4_vt" "$out/calls.txt" || fail "step 2: the last round did not start"
pkill -9 -f "BUILD_DIR=$out"; pkill -9 -f "stub_openroad.sh"; sleep 0.5
grep -q "flow/eco.tcl" "$out/calls.txt" && fail "step 2: eco.tcl ran again"
grep -q "5_3_eco_1_vt\$" "$out/calls.txt" && fail "step 2: round 1 ran again"
[ "$out/5_3_eco.odb" -nt "$out/stamps/eco.sha" ] || fail "step 2: the cut-off stage left no database newer than its stamp"
[ $selftest = 1 ] && rm -f "$out/stamps/eco.partial"

: > "$out/calls.txt"
run_make > "$out/make3.log" 2>&1 || fail "step 3: make failed (see $out/make3.log)"
calls=$(wc -l < "$out/calls.txt")
[ "$calls" -eq 2 ] || fail "step 3: $calls openroad calls, where the last round needs 2 (extract, eco_corner)"
grep -qx "5_3_eco_4_vt from 5_3_eco_3_hold" "$out/5_3_eco.odb" || fail "step 3: 5_3_eco.odb is not the last round's"

: > "$out/calls.txt"
run_make > "$out/make4.log" 2>&1 || fail "step 4: make failed"
[ ! -s "$out/calls.txt" ] || fail "step 4: an up-to-date stage ran again"
echo "PASS stages: a failed and a killed eco stage run again from their first unfinished round"
