#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift simulation of a level's netlist
# ============================================================================
# Usage, from the repository root:
#   tests/scan/run.sh [--selftest] build/dce_channel/3_place.odb
#   tests/scan/run.sh [--selftest] build/fatimar_dce/3_place.odb build/dce_channel/3_place.odb
# The top is simulated with the partition's netlist in each of its four
# places, so chains 0 to 19 are checked from pin to pin through them.
# --selftest breaks one link of the level's first own chain and passes only
# if that chain then fails.

set -u

selftest=0
if [ "${1:-}" = --selftest ]; then
  selftest=1
  shift
fi
odb=${1:-}
partition_odb=${2:-}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog

fail() {
  echo "FAIL scan $*"
  exit 1
}

[ -n "$odb" ] || fail "no database given"
[ -f "$odb" ] || fail "$odb not found"
for tool in openroad iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

level=$(basename "$(dirname "$odb")")
chains=$(dirname "$odb")/reports/scan_chains.txt
[ -f "$chains" ] || fail "$chains not found"
out=${SCAN_BUILD:-build/scan}/$level
[ $selftest -eq 1 ] && out=$out/selftest
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
write_netlist() {
  local database=$1 netlist=$2 log=$3
  ODB=$database NETLIST=$netlist openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > "$log" 2>&1 \
    && [ -s "$netlist" ]
}

netlists=("$out/$level.v")
if [ $selftest -eq 1 ]; then
  BREAK_CHAINS=$chains write_netlist "$odb" "$out/$level.v" "$out/netlist.log" || fail "netlist of $odb not written"
  grep '^scan.selftest' "$out/netlist.log"
else
  write_netlist "$odb" "$out/$level.v" "$out/netlist.log" || fail "netlist of $odb not written"
fi

partition_chains=()
macros=()
defines=()
if [ "$level" = fatimar_dce ]; then
  [ -n "$partition_odb" ] || fail "the top needs the partition database as well"
  [ -f "$partition_odb" ] || fail "$partition_odb not found"
  partition_chains=("$(dirname "$partition_odb")/reports/scan_chains.txt")
  [ -f "${partition_chains[0]}" ] || fail "${partition_chains[0]} not found"
  write_netlist "$partition_odb" "$out/dce_channel.v" "$out/partition_netlist.log" \
    || fail "netlist of $partition_odb not written"
  netlists+=("$out/dce_channel.v" rtl/fakeram7_64x256.sv)
  macros=("$kit/fakeram_256x128.v" "$kit/fakeram7_256x32.v")
  defines=(-DSCAN_TOP)
fi

# ----------------------------------------------------------------------------
# Models and pattern
# ----------------------------------------------------------------------------
# The SRAM copies write a word plainly, as the sign-off bench's and
# tests/assert's do (kit_models.py).
python3 tests/scan/kit_models.py --register-delay 0.05 "$out/kit" "$kit"/stdcell/asap7sc7p5t_*.v "${macros[@]}" \
  || fail "kit models not converted"
models=("$out"/kit/*)

python3 tests/scan/scan_check.py pattern "$chains" "${partition_chains[@]}" "$out/pattern.txt" "$out/cycles.txt" \
  || fail "no pattern"
cycles=$(cat "$out/cycles.txt")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
iverilog -g2012 "${defines[@]}" -s scan_tb -o "$out/scan.vvp" tests/scan/scan_tb.sv "${netlists[@]}" "${models[@]}" \
  > "$out/build.log" 2>&1 || { grep -m 5 -i error "$out/build.log"; fail "$level simulation does not build"; }
vvp -n "$out/scan.vvp" +cycles=$cycles +pattern="$out/pattern.txt" +output="$out/output.txt" > "$out/sim.log" 2>&1
grep -q "^DONE" "$out/sim.log" || { tail -n 5 "$out/sim.log"; fail "$level simulation did not finish"; }

python3 tests/scan/scan_check.py check "$chains" "${partition_chains[@]}" "$out/pattern.txt" "$out/output.txt" "$level" \
  | tee "$out/verdict.log"
status=${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if [ $selftest -eq 1 ]; then
  first=$(sed -n 's/^chain \([0-9]*\) .*/\1/p' "$chains" | head -n 1)
  grep -q "^FAIL scan.$level.chain$first " "$out/verdict.log" || fail "selftest: the broken chain $first passed"
  echo "PASS scan.selftest the broken link fails chain $first of $level"
  exit 0
fi
[ "$status" -eq 0 ] || fail "$level"
echo "PASS scan $level"
