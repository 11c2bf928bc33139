#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset simulation of both levels
# ============================================================================
# Usage, from the repository root: tests/reset/run.sh [--selftest]
# --selftest runs an RTL copy whose dce_line_in stage count has no reset and
# passes only if line_req_ready is then unknown after reset.

set -u

out=${RESET_BUILD:-build/reset}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
selftest=0
[ "${1:-}" = --selftest ] && selftest=1

command -v iverilog > /dev/null || { echo "FAIL reset iverilog not found"; exit 1; }

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Icarus reads neither the RTL's concurrent assertions nor the kit models'
# specify blocks, so the copies under build/ leave both out. No logic changes.
# An assertion may span several lines, up to the one that ends in a semicolon.
# The SRAM copies write a word plainly instead of ORing it into the stored
# one, as the sign-off bench's and tests/assert's do (kit_models.py).
models=(
  "$kit/fakeram_256x128.v"
  "$kit/fakeram7_256x32.v"
  "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)

prepare() {
  local dir=$1
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  local file
  for file in rtl/*.sv; do
    awk '/assert property/ { skip = 1 } !skip { print } skip && /;[ \t]*$/ { skip = 0 }' "$file" > "$dir/$file" || return 1
    if grep -q 'assert property' "$dir/$file"; then
      echo "FAIL reset assertion left in $dir/$file"
      return 1
    fi
  done
  for file in "${models[@]}"; do
    [ -f "$file" ] || { echo "FAIL reset missing model $file"; return 1; }
  done
  python3 tests/scan/kit_models.py "$dir/kit" "${models[@]}" || { echo "FAIL reset kit models"; return 1; }
}

# The bad copy: one register of the partition's line input loses its reset.
break_reset() {
  local file=$1/rtl/dce_line_in.sv
  sed -i -f tests/cases/reset_stage_count.sed "$file"
  local removed
  removed=$(diff rtl/dce_line_in.sv "$file" | grep -c '^<')
  if [ "$removed" -ne 1 ]; then
    echo "FAIL reset.selftest the bad copy removed $removed lines instead of one"
    return 1
  fi
}

# ----------------------------------------------------------------------------
# One level: build, run and count the items
# ----------------------------------------------------------------------------
simulate() {
  local dir=$1 level=$2 top=$3
  local sources=("$dir/rtl/dce_pkg.sv")
  local file
  for file in "$dir"/rtl/*.sv; do
    [ "$file" = "$dir/rtl/dce_pkg.sv" ] || sources+=("$file")
  done
  for file in "${models[@]}"; do
    sources+=("$dir/kit/$(basename "$file")")
  done
  sources+=(tests/reset/reset_monitor.sv "tests/reset/$top.sv")

  if ! iverilog -g2012 -o "$dir/$level.vvp" -s "$top" "${sources[@]}" > "$dir/$level.build.log" 2>&1; then
    grep -m 5 -i error "$dir/$level.build.log"
    echo "FAIL $level the simulation does not build"
    return 1
  fi
  vvp -n "$dir/$level.vvp" > "$dir/$level.log" 2>&1
  grep -E '^(PASS|FAIL)' "$dir/$level.log"

  local items passed failed
  items=$(sed -n "s/^DONE $level items \([0-9]*\)$/\1/p" "$dir/$level.log")
  passed=$(grep -c "^PASS $level\." "$dir/$level.log")
  failed=$(grep -c "^FAIL" "$dir/$level.log")
  if [ -z "$items" ]; then
    echo "FAIL $level the simulation did not finish"
    return 1
  fi
  if [ "$failed" -ne 0 ] || [ "$passed" -ne "$items" ]; then
    echo "FAIL $level $passed of $items items known after reset"
    return 1
  fi
  echo "PASS $level $passed of $items items known after reset"
}

run_levels() {
  local dir=$1 status=0
  simulate "$dir" channel reset_channel_tb > "$dir/channel.out" &
  local channel=$!
  simulate "$dir" top reset_top_tb > "$dir/top.out" &
  local top=$!
  wait $channel || status=1
  wait $top || status=1
  cat "$dir/channel.out" "$dir/top.out"
  return $status
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
if [ $selftest -eq 1 ]; then
  prepare "$out/bad" && break_reset "$out/bad" || exit 1
  run_levels "$out/bad" | tee "$out/bad/verdict.log"
  if ! grep -q "^FAIL channel.line_req_ready " "$out/bad/verdict.log"; then
    echo "FAIL reset.selftest line_req_ready stays known without the stage count reset"
    exit 1
  fi
  echo "PASS reset.selftest line_req_ready is unknown without the stage count reset"
  exit 0
fi

prepare "$out/rtl_run" || exit 1
run_levels "$out/rtl_run" || { echo "FAIL reset"; exit 1; }
echo "PASS reset"
