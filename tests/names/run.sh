#!/usr/bin/env bash
# ============================================================================
# run.sh : the flow's name-space check, on a clean block and on a clash
# ============================================================================
# Usage, from the repository root: tests/names/run.sh
# Passes if check_unique_names passes the clean block and fails the block of
# tests/cases/names_clash.tcl with the clashing name in its message.

set -u
command -v openroad > /dev/null || { echo "FAIL names openroad not found"; exit 1; }
out=build/names
mkdir -p $out

openroad -no_init -no_splash -exit tests/names/check.tcl > $out/clean.log 2>&1
status=$?
grep -q "^PASS names: 2 cells" $out/clean.log && [ $status -eq 0 ] \
    || { cat $out/clean.log; echo "FAIL names: the clean block did not pass"; exit 1; }

CASE=tests/cases/names_clash.tcl openroad -no_init -no_splash -exit tests/names/check.tcl > $out/clash.log 2>&1
status=$?
grep -q "^FAIL names: 1 cells share a net's or a port's name: {u_second (cell and net)}" $out/clash.log && [ $status -ne 0 ] \
    || { cat $out/clash.log; echo "FAIL names: the clash was not found"; exit 1; }
echo "PASS names: clean block passes, tests/cases/names_clash.tcl fails on u_second"
