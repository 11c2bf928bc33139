#!/usr/bin/env bash
# ============================================================================
# run.sh : flat timing of the top with its four partitions
# ============================================================================
# Usage, from the repository root:
#   tests/flat/run.sh [--selftest] [TOP_BUILD_DIR] [PARTITION_BUILD_DIR]
# The build folders default to build/fatimar_dce and build/dce_channel, and
# FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_PARTITION_NETLIST and
# FLAT_PARTITION_SPEF name single files in their place.

set -u

selftest=0
if [ "${1:-}" = --selftest ]; then
  selftest=1
  shift
fi
top_dir=${1:-build/fatimar_dce}
partition_dir=${2:-build/dce_channel}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
out=${FLAT_BUILD:-build/flat}
jobs=${FLAT_JOBS:-1}

fail() {
  echo "FAIL flat $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
top_netlist=${FLAT_TOP_NETLIST:-$top_dir/6_final.v}
top_spef=${FLAT_TOP_SPEF:-$top_dir/6_final.spef}
partition_netlist=${FLAT_PARTITION_NETLIST:-$partition_dir/6_final.v}
partition_spef=${FLAT_PARTITION_SPEF:-$partition_dir/6_final.spef}

for file in "$top_netlist" "$top_spef" "$partition_netlist" "$partition_spef" \
            constraints/fatimar_dce_func.sdc constraints/fatimar_dce_shift.sdc; do
  [ -s "$file" ] || fail "$file not found"
done
for macro in fakeram_256x128 fakeram7_256x32 fakeram7_64x256; do
  [ -s "$platform/lib/NLDM/$macro.lib" ] || fail "$platform/lib/NLDM/$macro.lib not found"
done
for tool in sta python3 /usr/bin/time; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ "$jobs" -ge 1 ] && [ "$jobs" -le 2 ] || fail "FLAT_JOBS is $jobs, and a flat session needs several GB: use 1 or 2"

# ----------------------------------------------------------------------------
# Kit libraries
# ----------------------------------------------------------------------------
# Every Vt of the corner, unpacked once into the build folder. The clock
# gates' CLK to GCLK fall arc loses its when condition, as in the sign-off's
# timing view: with the kit's condition, OpenSTA dereferences a null pointer
# in its first timing update once the shift constraints hold SE at 1 on the
# tracker's result gate, which is clocked by inverted clk_mem.
unpack() {
  local corner=$1 tag=$2 group vt name
  mkdir -p "$out/lib/$corner"
  for vt in L R SL; do
    for group in AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120 SEQ_%_nldm_220123; do
      name=asap7sc7p5t_${group/\%/${vt}VT_$tag}.lib
      [ -s "$out/lib/$corner/$name" ] && [ "$group" != SEQ_%_nldm_220123 ] && continue
      if [ -f "$platform/lib/NLDM/$name.gz" ]; then
        gzip -dc "$platform/lib/NLDM/$name.gz" > "$out/lib/$corner/$name.part" || return 1
      else
        cp "$platform/lib/NLDM/$name" "$out/lib/$corner/$name.part" || return 1
      fi
      if [ "$group" = SEQ_%_nldm_220123 ]; then
        awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational_fall;/ { found++; $0 = "" }
             { previous = $0; print }
             END { if (found != 10) exit 1 }' \
          "$out/lib/$corner/$name.part" > "$out/lib/$corner/$name.gate" || return 1
        mv "$out/lib/$corner/$name.gate" "$out/lib/$corner/$name.part"
      fi
      mv "$out/lib/$corner/$name.part" "$out/lib/$corner/$name"
    done
  done
}

unpack slow SS || fail "slow libraries not unpacked"
unpack fast FF || fail "fast libraries not unpacked"

# ----------------------------------------------------------------------------
# Netlists without physical cells
# ----------------------------------------------------------------------------
# Taps and fillers have no pins and no Liberty. Linked as black boxes, the
# top's 2.5 million of them take most of a session's memory, so they are
# removed, as in the sign-off's own netlist. Each is one line with no pins.
strip_physical() {
  local from=$1 to=$2
  grep -E '^ *(FILLER|TAPCELL|DECAP)' "$from" | grep -Evq ' \(\);$' && return 1
  grep -Ev '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* +[^ ]+ +\(\);$' "$from" > "$to.part" || return 1
  mv "$to.part" "$to"
}

mkdir -p "$out/netlist"
strip_physical "$top_netlist" "$out/netlist/top.v" || fail "$top_netlist: physical cells not removed"
strip_physical "$partition_netlist" "$out/netlist/partition.v" || fail "$partition_netlist: physical cells not removed"

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One sta session for each mode and corner, at most $jobs at once
session() {
  local mode=$1 corner=$2 sdc=$3 dir=$4 start=$SECONDS
  rm -rf "$dir"
  mkdir -p "$dir"
  MODE=$mode REPORT_DIR=$dir LIB_DIR=$out/lib/$corner PLATFORM_DIR=$platform SDC=$sdc \
    TOP_NETLIST=$out/netlist/top.v TOP_SPEF=$top_spef \
    PARTITION_NETLIST=$out/netlist/partition.v PARTITION_SPEF=$partition_spef \
    /usr/bin/time -f "%M" -o "$dir/session.memory" \
    sta -no_init -no_splash -exit tests/flat/session.tcl > "$dir/session.log" 2>&1
  echo "status $? seconds $((SECONDS - start)) peak_kb $(tail -n 1 "$dir/session.memory")" > "$dir/session.status"
}

if [ $selftest -eq 1 ]; then
  rm -rf "$out/selftest"
  mkdir -p "$out/selftest"

  # A missing SPEF must fail before any session starts.
  FLAT_TOP_SPEF=$out/selftest/none.spef FLAT_BUILD=$out/selftest tests/flat/run.sh "$top_dir" "$partition_dir" \
    > "$out/selftest/missing.log" 2>&1
  grep -q "^FAIL flat .*none.spef not found" "$out/selftest/missing.log" \
    || fail "selftest: a missing SPEF passed"

  session func slow tests/cases/flat_short_period.sdc "$out/selftest/func_slow"
  python3 tests/flat/evaluate.py "$out/selftest/func_slow" | tee "$out/selftest/verdict.log"
  grep -q "^INFO flat.clock.func.slow clk_mem period 500" "$out/selftest/verdict.log" \
    || fail "selftest: clk_mem was not timed at 500 ps"
  grep -q "^FAIL flat.setup.func.slow " "$out/selftest/verdict.log" \
    || fail "selftest: clk_mem at 500 ps passed setup"

  # A crash, an unread line, a missing report and a missing reference, each in
  # a copy of that session
  damage() {
    local name=$1 expected=$2 copy=$out/selftest/$1/func_slow
    rm -rf "$out/selftest/$name"
    mkdir -p "$out/selftest/$name"
    cp -r "$out/selftest/func_slow" "$copy"
    case $name in
      crash)     echo "status 139 seconds 1 peak_kb 1" > "$copy/session.status" ;;
      unread)    echo "u_tracker.x_reg/D (DFFHQNx1) 909.0 870.0 -39.0 (VIOLATED) extra" >> "$copy/setup_endpoints.txt" ;;
      report)    rm "$copy/hold_paths.txt" ;;
      reference) sed -i '/^reference clk_ctl /d' "$copy/figures.txt" ;;
    esac
    python3 tests/flat/evaluate.py "$copy" > "$out/selftest/$name.log" \
      && fail "selftest: the $name session passed"
    grep -q "^FAIL flat.$expected.func.slow " "$out/selftest/$name.log" \
      || fail "selftest: the $name session gave no FAIL flat.$expected line"
  }
  damage crash session
  damage unread setup
  damage report hold
  damage reference reference
  echo "PASS flat.selftest a missing SPEF, clk_mem at 500 ps, a crash, an unread line, a missing report and a missing reference fail"
  exit 0
fi

sessions=()
for mode in func shift; do
  for corner in slow fast; do
    session $mode $corner constraints/fatimar_dce_$mode.sdc "$out/${mode}_$corner" &
    sessions+=("$out/${mode}_$corner")
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
  done
done
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
python3 tests/flat/evaluate.py "${sessions[@]}"
[ $? -eq 0 ] || fail "timing"
echo "PASS flat"
