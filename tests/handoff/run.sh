#!/usr/bin/env bash
# ============================================================================
# run.sh : hand-off SDC read back on the hand-off netlist
# ============================================================================
# Usage, from the repository root:
#   tests/handoff/run.sh build/dce_channel
#   tests/handoff/run.sh build/fatimar_dce build/dce_channel
#   tests/handoff/run.sh --selftest build/dce_channel
# Each mode and corner gets a fresh OpenSTA session that reads only hand-off
# files and the kit's Liberty (the netlist, the corner's SPEF and the SDC),
# and its slack is held to the writing session's.

set -u

selftest=0
if [ "${1:-}" = --selftest ]; then
  selftest=1
  shift
fi
level_dir=${1:-}
partition_dir=${2:-}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
threads=${THREADS:-3}

fail() {
  echo "FAIL handoff $*"
  exit 1
}

[ -n "$level_dir" ] || fail "no build folder given"
level=$(basename "$level_dir")
command -v sta > /dev/null || fail "sta not found"
out=${HANDOFF_BUILD:-build/handoff}/$level
[ $selftest -eq 1 ] && out=$out/selftest
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Liberty of a corner
# ----------------------------------------------------------------------------
# The kit's libraries as they ship, but for the sequential ones, whose clock
# gates get an unconditional fall arc (flow/clock_gate_lib.awk): with the
# kit's condition OpenSTA stops the gated clocks in shift mode.
declare -A tags=([slow]=SS [typical]=TT [fast]=FF)

liberty() {
  local corner=$1 vt group name macro
  mkdir -p "$out/lib/$corner"
  for vt in L R SL; do
    for group in AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120 SEQ_%_nldm_220123; do
      name=$kit/lib/NLDM/asap7sc7p5t_${group/\%/${vt}VT_${tags[$corner]}}.lib
      [ -f "$name.gz" ] && name=$name.gz
      if [ "$group" = SEQ_%_nldm_220123 ]; then
        local gate=$out/lib/$corner/$(basename "${name%.gz}")
        if [ ! -s "$gate" ]; then
          gzip -dcf "$name" | awk -f flow/clock_gate_lib.awk > "$gate" || { rm -f "$gate"; return 1; }
        fi
        name=$gate
      fi
      echo "$name"
    done
  done
  if [ "$level" = fatimar_dce ]; then
    for macro in fakeram_256x128 fakeram7_256x32 fakeram7_64x256; do
      echo "$kit/lib/NLDM/$macro.lib"
    done
    echo "$partition_dir/dce_channel_$corner.lib"
  fi
}

# ----------------------------------------------------------------------------
# One session per SDC
# ----------------------------------------------------------------------------
# Every setup category must be empty, as in sign-off, and the worst setup
# and hold slack of each path group must equal, within 0.01 ps, what the
# writing session found under the project's constraints. A session that
# ends before its last line, or a count that is missing, fails.
check() {
  local sdc=$1 corner=$2 name=$3 project=$4 file libs
  local log=$out/$name.log
  libs=$(liberty "$corner") || { echo "FAIL handoff.sdc $name: no Liberty for $corner"; return 1; }
  grep -q "^slack " "$project" 2> /dev/null || { echo "FAIL handoff.sdc $name: no slack figures in $project"; return 1; }
  for file in $libs "$level_dir/6_final.v" "$level_dir/${level}_$corner.spef" "$sdc"; do
    [ -s "$file" ] || { echo "FAIL handoff.sdc $name: $file not found"; return 1; }
  done
  LIBS=$libs NETLIST=$level_dir/6_final.v TOP=$level SPEF=$level_dir/${level}_$corner.spef SDC=$sdc \
    sta -no_init -no_splash -threads "$threads" -exit tests/handoff/check.tcl > "$log" 2>&1
  local status=$?
  awk -v name="$name" -v status=$status '
    FNR == NR { if ($1 == "slack") project[$2 " " $3] = $4; next }
    /^slack +[^ ]+ +(max|min) +-?[0-9.]+$/ { readback[$2 " " $3] = $4; next }
    /^begin read_sdc$/ { reading = 1; begun = 1; next }
    /^end read_sdc$/   { reading = 0; read_end = 1; next }
    reading && /not found/ { unmatched++; print "  " $0; next }
    reading && NF          { messages++; print "  " $0; next }
    /^error read_sdc /     { unparsed++; print "  " $0; next }
    /^check [a-z_]+ [0-9]+$/ { counts[$2] = $3; next }
    /^end check$/      { ended = 1 }
    END {
      split("no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks", categories, " ")
      faults = ""
      if (status != 0) faults = faults " exit=" status
      if (!begun || !read_end || !ended) faults = faults " session_ended_early"
      if (unmatched) faults = faults " unmatched=" unmatched
      if (messages) faults = faults " messages=" messages
      if (unparsed) faults = faults " unparsed=1"
      summary = ""
      for (i = 1; i <= 7; i++) {
        category = categories[i]
        if (!(category in counts)) { faults = faults " " category "=missing"; continue }
        summary = summary " " category "=" counts[category]
        if (counts[category] != 0) faults = faults " " category "=" counts[category]
      }
      for (key in project) {
        split(key, words, " ")
        if (!(key in readback)) { faults = faults " slack_" words[1] "_" words[2] "=missing"; continue }
        difference = readback[key] - project[key]
        if (difference > 0.01 || difference < -0.01)
          faults = faults " slack_" words[1] "_" words[2] "=" readback[key] "/" project[key]
      }
      for (key in readback) if (!(key in project)) faults = faults " slack_" key "=extra"
      if (faults != "") { print "FAIL handoff.sdc " name faults; exit 1 }
      print "PASS handoff.sdc " name " unmatched=0" summary " slack_groups=" length(project)
    }' "$project" "$log"
}

if [ $selftest -eq 1 ]; then
  [ "$level" = dce_channel ] || fail "selftest: the broken case is written for dce_channel"
  check tests/cases/handoff_broken.sdc slow broken "$level_dir/logs/handoff_func_slow.out" | tee "$out/verdict.log"
  grep -q "^FAIL handoff.sdc broken .*unmatched=[1-9]" "$out/verdict.log" || fail "selftest: a misspelled port passed"
  grep -q "^FAIL handoff.sdc broken .*unconstrained_endpoints=[1-9]" "$out/verdict.log" || fail "selftest: outputs without a delay passed"
  grep -q "^FAIL handoff.sdc broken .*unparsed=1" "$out/verdict.log" || fail "selftest: a truncated line passed"
  grep -q "^FAIL handoff.sdc broken .*slack_clk_mem_max=-\?[0-9]" "$out/verdict.log" || fail "selftest: budgets other than the project's passed"
  echo "PASS handoff.selftest a misspelled port, outputs without a delay, a truncated line and other budgets fail"
  exit 0
fi

[ "$level" = fatimar_dce ] && [ -z "$partition_dir" ] && fail "the top needs the partition build folder as well"
status=0
for mode in func shift; do
  for corner in slow typical fast; do
    check "$level_dir/${level}_${mode}_$corner.sdc" "$corner" "${level}_${mode}_$corner" \
      "$level_dir/logs/handoff_${mode}_$corner.out" || status=1
  done
done
[ $status -eq 0 ] || fail "$level"
echo "PASS handoff $level"
