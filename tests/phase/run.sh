#!/usr/bin/env bash
# ============================================================================
# run.sh : phase simulation of the clock and reset unit
# ============================================================================
# Usage, from the repository root: tests/phase/run.sh [+seed=N] [+shift_phase]
# The last line is PASS or FAIL, and the exit status is non-zero on failure.

set -u

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
out=${PHASE_BUILD:-build/phase}
mkdir -p "$out"

sources=(
  rtl/dce_pkg.sv
  rtl/dce_sync.sv
  rtl/dce_reset_sync.sv
  rtl/dce_clock_div.sv
  rtl/dce_clock_mux.sv
  rtl/dce_clock_gate.sv
  rtl/dce_clock_reset.sv
  rtl/dce_ring_node.sv
  rtl/dce_line_in.sv
  rtl/dce_gearbox_down.sv
  rtl/dce_gearbox_up.sv
  rtl/dce_fill_merge.sv
  rtl/dce_line_out.sv
  rtl/dce_channel.sv
  tests/phase/phase_tb.sv
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module phase_tb \
  --Mdir "$out/obj" -o phase_tb -j 4 -MAKEFLAGS "OPT_FAST=-O1" \
  "${sources[@]}" > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 '%Error' "$out/build.log"
  echo "FAIL (the simulation does not build)"
  exit 1
fi

# Run
"$out/obj/phase_tb" "$@" 2>&1 | grep -v '^- ' | tee "$out/run.log"
verdict=$(grep -E '^(PASS|FAIL)' "$out/run.log" | tail -n 1)
if [ "$verdict" != PASS ]; then
  [ -n "$verdict" ] || echo "FAIL (no verdict)"
  exit 1
fi
