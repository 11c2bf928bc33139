# ============================================================================
# Makefile : Fatimar-DCE build, tests and sign-off
# ============================================================================

SHELL      := /bin/bash
THREADS    ?= 8
SIGNOFF    ?= signoff
LEVELS     := dce_channel fatimar_dce
export TMPDIR ?= /tmp

.PHONY: all lint phase model bench coverage mutants synth place early check-floorplan check-names check-stages ci ci-function ci-flow signoff own-checks handoff clean

all: ci

# ----------------------------------------------------------------------------
# RTL and simulations
# ----------------------------------------------------------------------------
RTL_FILES := rtl/dce_pkg.sv $(filter-out rtl/dce_pkg.sv,$(sort $(wildcard rtl/*.sv)))

KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
KIT_MODELS  := $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram7_256x32.sv \
               $(KIT_VERILOG)/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
               $(KIT_VERILOG)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
               $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Warnings inside the kit's models are theirs; the project's files must lint clean.
lint:
	mkdir -p build
	verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps --top-module fatimar_dce \
	  tests/lint/waivers.vlt $(RTL_FILES) $(KIT_MODELS) > build/lint.log 2>&1 || { cat build/lint.log; exit 1; }
	@! grep -E '%(Warning|Error)[^:]*: rtl/' build/lint.log || { echo "lint: warnings in rtl/"; exit 1; }
	@echo "lint: rtl/ clean"

phase:
	tests/phase/run.sh

.PHONY: assertions
assertions:
	tests/assert/run.sh
	tests/assert/run.sh --selftest

-include model/model.mk

# ----------------------------------------------------------------------------
# Sign-off groups run in CI
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/dce_channel.toml --only lock,design,bench --out build/signoff/bench_dce_channel
	$(SIGNOFF) run signoff/fatimar_dce.toml --only lock,design,bench --out build/signoff/bench_fatimar_dce

mutants:
	$(SIGNOFF) run signoff/fatimar_dce.toml --only mutants -j 6 --out build/signoff/mutants_fatimar_dce
	$(SIGNOFF) run signoff/dce_channel.toml --only mutants -j 6 --out build/signoff/mutants_dce_channel

coverage:
	$(SIGNOFF) run signoff/dce_channel.toml --only coverage --out build/signoff/coverage_dce_channel
	$(SIGNOFF) run signoff/fatimar_dce.toml --only coverage --out build/signoff/coverage_fatimar_dce

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
synth-%:
	$(MAKE) -f flow/flow.mk LEVEL=$* THREADS=$(THREADS) synth

place-%:
	$(MAKE) -f flow/flow.mk LEVEL=$* THREADS=$(THREADS) place

final-%:
	$(MAKE) -f flow/flow.mk LEVEL=$* THREADS=$(THREADS) final

# Hand-off views of both levels under build/LEVEL/, from each level's final
# database, which make final-LEVEL brings up to date first (a stage reruns
# only when the content of its inputs changed). The views are rebuilt when
# their own inputs change.
handoff: handoff-dce_channel handoff-fatimar_dce

handoff-fatimar_dce: handoff-dce_channel

handoff-%:
	$(MAKE) final-$*
	$(MAKE) -f flow/flow.mk LEVEL=$* THREADS=$(THREADS) -o build/$*/6_final.odb -o build/$*/6_final.gds handoff

early: place-dce_channel synth-fatimar_dce
	$(SIGNOFF) run signoff/dce_channel.toml --early build/dce_channel/3_place.odb --out build/signoff/early_dce_channel
	$(SIGNOFF) run signoff/fatimar_dce.toml --early build/fatimar_dce/1_synth.v --out build/signoff/early_fatimar_dce

# The check must also fail on settings that break a target.
check-floorplan: place-dce_channel
	$(MAKE) -f flow/flow.mk LEVEL=dce_channel check
	! LEVEL=dce_channel SETTINGS=tests/cases/floorplan_bad_top_layer.tcl \
	  openroad -no_init -no_splash -exit tests/floorplan/check_floorplan.tcl > build/check_floorplan_bad.log 2>&1
	grep -q "FAIL settings_top_layer" build/check_floorplan_bad.log
	@echo "floorplan check fails on tests/cases/floorplan_bad_top_layer.tcl, as it must"

# The flow's name-space check (flow/names.tcl) on a clean block and on the
# clash of tests/cases/names_clash.tcl, which it must fail.
check-names:
	tests/names/run.sh

# A stage cut off by a session's end runs again, the eco stage from its first
# unfinished round (tests/stages/run.sh, with a stand-in for openroad); the
# test must fail where the stage leaves no marker.
check-stages:
	tests/stages/run.sh
	! tests/stages/run.sh --selftest > build/check_stages_bad.log 2>&1
	grep -q "FAIL stages: step 3: 0 openroad calls" build/check_stages_bad.log
	@echo "stage test fails where the cut-off stage leaves no marker, as it must"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from a clean checkout to GDS, the sign-off of the partition and
# then the top, and the project's own scripts. Each step runs even when an
# earlier one fails, and the target fails if any did.
signoff:
	status=0; \
	$(MAKE) final-dce_channel final-fatimar_dce || status=1; \
	$(MAKE) handoff || status=1; \
	$(SIGNOFF) run signoff/dce_channel.toml || status=1; \
	$(SIGNOFF) run signoff/fatimar_dce.toml || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The project's own checks on the final layouts, each also seen to fail on
# its bad case. The top's scan simulation takes most of an hour, and flat
# timing about 25 minutes. The hand-off SDC check runs in make handoff, and
# its selftest here.
CHANNEL_FINAL := build/dce_channel/6_final.odb
TOP_FINAL     := build/fatimar_dce/6_final.odb

own-checks:
	status=0; \
	tests/reset/run.sh || status=1; \
	tests/reset/run.sh --selftest || status=1; \
	tests/layout/run.sh $(CHANNEL_FINAL) || status=1; \
	tests/layout/run.sh $(TOP_FINAL) $(CHANNEL_FINAL) || status=1; \
	tests/layout/run.sh --selftest $(CHANNEL_FINAL) || status=1; \
	tests/scan/run.sh $(CHANNEL_FINAL) || status=1; \
	tests/scan/run.sh --selftest $(CHANNEL_FINAL) || status=1; \
	tests/scan/run.sh $(TOP_FINAL) $(CHANNEL_FINAL) || status=1; \
	tests/flat/run.sh || status=1; \
	tests/flat/run.sh --selftest || status=1; \
	tests/handoff/run.sh --selftest build/dce_channel || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The simulations and the flow run side by side: 6 and 8 threads.
ci: lint phase
	$(MAKE) -j2 ci-function ci-flow

ci-function: bench coverage mutants

ci-flow: early check-floorplan check-names check-stages

clean:
	rm -rf build/*
