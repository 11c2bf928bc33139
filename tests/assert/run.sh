#!/usr/bin/env bash
# ============================================================================
# run.sh : bench runs with the RTL's concurrent assertions
# ============================================================================
# Usage, from the repository root: tests/assert/run.sh [--selftest]
# --selftest builds an RTL copy whose host port leaves the retained entry out
# of lookup_next_address, and passes only if a_read_is_operation or
# a_operation_address then fires.

set -u

out=${ASSERT_BUILD:-build/assert}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
design=designs/fatimar_dce.json
jobs=4
selftest=0
[ "${1:-}" = --selftest ] && selftest=1

command -v verilator > /dev/null || { echo "FAIL assert verilator not found"; exit 1; }
for tool in python3 prlimit timeout; do
  command -v $tool > /dev/null || { echo "FAIL assert $tool not found"; exit 1; }
done

# ----------------------------------------------------------------------------
# Bench description
# ----------------------------------------------------------------------------
field() {
  python3 - "$design" "$@" << 'EOF'
import json
import sys

value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[key]
print("\n".join(value) if isinstance(value, list) else value)
EOF
}

mapfile -t rtl_files < <(field files)
mapfile -t bench_files < <(field bench files)
mapfile -t runs < <(field bench plusargs)
bench_top=$(field bench top)
timescale=$(field bench timescale)
seconds=$(field bench seconds)
period=$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_mem"))' "$design")
if [ ${#rtl_files[@]} -eq 0 ] || [ ${#bench_files[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ] || [ -z "$period" ]; then
  echo "FAIL assert $design has no bench file list or runs"
  exit 1
fi

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------
# The kit's fakeram models OR each written word into the stored one, which
# the macros do not do. kit_models.py writes the copies under build/ with a
# plain write, as for tests/reset and tests/scan, and this checks the result.
models=(
  "$kit/fakeram_256x128.v"
  "$kit/fakeram7_256x32.v"
  "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)

prepare_models() {
  local dir=$1/kit
  local file
  for file in "${models[@]}"; do
    [ -f "$file" ] || { echo "FAIL assert missing model $file"; return 1; }
  done
  python3 tests/scan/kit_models.py "$dir" "${models[@]}" || { echo "FAIL assert kit models"; return 1; }

  local macro changed
  for macro in fakeram_256x128 fakeram7_256x32; do
    changed=$(diff "$kit/$macro.v" "$dir/$macro.v" | grep -c '^>.*mem\[addr_in\] <= (wd_in);')
    if [ "$changed" -ne 1 ]; then
      echo "FAIL assert the write of $macro.v was not found"
      return 1
    fi
  done
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
build() {
  local dir=$1 rtl=$2
  local sources=()
  local file
  for file in "${models[@]}"; do
    sources+=("$dir/kit/$(basename "$file")")
  done
  for file in "${rtl_files[@]}"; do
    sources+=("$rtl/$file")
  done
  sources+=("${bench_files[@]}")

  verilator --cc --exe --main --assert --timing --timescale "$timescale" \
    -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module "$bench_top" -Imodel -Itb -I"$rtl/rtl" \
    --output-groups $jobs --output-split-cfuncs 1000 \
    --Mdir "$dir/obj" -o bench -j $jobs \
    "${sources[@]}" > "$dir/build.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -m 5 '%Error' "$dir/build.log"
    echo "FAIL assert the bench does not verilate"
    return 1
  fi

  # The test program's initial block becomes one coroutine of some 260,000
  # lines, which gcc takes minutes to optimize. Its file is the largest and
  # holds no design logic, so it is compiled like Verilator's slow files.
  local prefix=V$bench_top
  local initial
  initial=$(ls -S "$dir/obj/$prefix"___024root__[0-9]*.cpp | grep -v '__Slow' | head -n 1)
  {
    echo "include $prefix.mk"
    echo "OPT_FAST   = -O1"
    echo "OPT_GLOBAL = -O1"
    if grep -q "^VlCoroutine ${prefix}___024root___eval_initial__" "$initial" &&
       ! grep -q "^void ${prefix}___024root___\(nba\|ico\|act\)_" "$initial"; then
      local object
      object=$(basename "$initial" .cpp).o
      echo "$object: \$(VK_PCH_H).slow.gch"
      echo "$object: private OPT_FAST = \$(OPT_SLOW)"
      echo "$object: private VK_PCH_I_FAST = \$(VK_PCH_I_SLOW)"
    fi
  } > "$dir/obj/assert.mk"

  make -C "$dir/obj" -f assert.mk -j $jobs >> "$dir/build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$dir/obj/bench" ]; then
    grep -m 5 -i 'error' "$dir/build.log"
    echo "FAIL assert the bench does not compile"
    return 1
  fi

  # Lint and style warnings are off, so any left on the RTL matters.
  if grep -E "%(Warning|Error)[^:]*: ([^ ]*/)?rtl/|Unsupported|COVERIGN" "$dir/build.log"; then
    echo "FAIL assert Verilator warned about the RTL or left a construct out"
    return 1
  fi
}

# Every labelled concurrent assertion of the RTL must be in the model.
check_compiled() {
  local dir=$1 rtl=$2
  local files=()
  local file
  for file in "${rtl_files[@]}"; do
    files+=("$rtl/$file")
  done
  mapfile -t assertions < <(sed -n 's/^\s*\(\w\+\)\s*:\s*assert\s\+property\b.*/\1/p' "${files[@]}" | sort -u)
  local concurrent
  concurrent=$(cat "${files[@]}" | grep -c 'assert\s\+property')
  if [ ${#assertions[@]} -eq 0 ] || [ ${#assertions[@]} -ne "$concurrent" ]; then
    echo "FAIL assert ${#assertions[@]} labels for $concurrent concurrent assertions in the RTL"
    return 1
  fi

  local name missing=0
  for name in "${assertions[@]}"; do
    if ! grep -q "\.$name: 'assert' failed" "$dir"/obj/*.cpp; then
      echo "FAIL assert $name is not in the Verilated model"
      missing=1
    fi
  done
  return $missing
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
run_name() {
  echo "$1" | sed 's/+//g; s/ /,/g'
}

# Verilator stops at the first assertion that fails, so one run reports one.
run_one() {
  local dir=$1 arguments=$2
  local name log
  name=$(run_name "$arguments")
  log=$dir/run.$name.log

  local start=$SECONDS
  timeout --kill-after=5 "$seconds" prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    "$dir/obj/bench" +verilator+seed+1 $arguments +period_ns="$period" > "$log" 2>&1
  local status=$?
  local elapsed=$((SECONDS - start))

  local fired
  fired=$(sed -n "s/^\[\([0-9]*\)\] %Error: .*Assertion failed in \(\S*\): .*/\2 at \1 ps/p" "$log" | head -n 1)
  if [ -n "$fired" ]; then
    echo "FAIL assert.$name $fired"
  elif [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "FAIL assert.$name timed out after $seconds s"
  elif grep -q '^BENCH FAIL' "$log"; then
    echo "FAIL assert.$name $(grep -m 1 '^BENCH FAIL' "$log")"
  elif ! grep -q '^BENCH PASS$' "$log"; then
    echo "FAIL assert.$name no BENCH PASS line, exit status $status"
  elif [ $status -ne 0 ]; then
    echo "FAIL assert.$name exit status $status"
  else
    echo "PASS assert.$name ${elapsed} s"
  fi
}

run_all() {
  local dir=$1
  local index=0
  local arguments
  for arguments in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
      wait -n
    done
    run_one "$dir" "$arguments" > "$dir/verdict.$index" &
    index=$((index + 1))
  done
  wait

  for ((index = 0; index < ${#runs[@]}; index++)); do
    if [ -s "$dir/verdict.$index" ]; then
      cat "$dir/verdict.$index"
    else
      echo "FAIL assert.$(run_name "${runs[$index]}") no verdict"
    fi
  done
}

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The bad copy: the read address skips the retained entry, so the tracker
# reads a set other than its operation's.
if [ $selftest -eq 1 ]; then
  dir=$out/selftest
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  sed -i 's/^\(\s*assign lookup_next_address\s*=\).*;/\1 head_address_next;/' "$dir/rtl/dce_host_port.sv"
  removed=$(diff rtl/dce_host_port.sv "$dir/rtl/dce_host_port.sv" | grep -c '^<')
  if [ "$removed" -ne 1 ]; then
    echo "FAIL assert.selftest the bad copy changed $removed lines instead of one"
    exit 1
  fi

  start=$SECONDS
  prepare_models "$dir" || exit 1
  build "$dir" "$dir" || exit 1
  check_compiled "$dir" "$dir" || exit 1
  run_all "$dir" | tee "$dir/verdict.log"
  fired=$(grep -c '^FAIL assert\.\S* \S*\.a_\(read_is_operation\|operation_address\) at ' "$dir/verdict.log")
  if [ "$fired" -eq 0 ]; then
    echo "FAIL assert.selftest neither a_read_is_operation nor a_operation_address fired without the retained set"
    exit 1
  fi
  echo "PASS assert.selftest the operation assertions fired in $fired of ${#runs[@]} runs, $((SECONDS - start)) s"
  exit 0
fi

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
dir=$out/rtl_run
rm -rf "$dir"
mkdir -p "$dir"
start=$SECONDS
prepare_models "$dir" || exit 1
build "$dir" . || exit 1
check_compiled "$dir" . || exit 1
run_all "$dir" | tee "$dir/verdict.log"
passed=$(grep -c '^PASS' "$dir/verdict.log")
if [ "$passed" -ne ${#runs[@]} ]; then
  echo "FAIL assert $passed of ${#runs[@]} runs passed"
  exit 1
fi
echo "PASS assert ${#runs[@]} runs, ${#assertions[@]} assertions compiled in, none fired, $((SECONDS - start)) s"
