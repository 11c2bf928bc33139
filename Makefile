# ============================================================================
# Makefile : Fatimar-DCE build, tests and sign-off
# ============================================================================

SHELL      := /bin/bash
THREADS    ?= 8
SIGNOFF    ?= signoff
LEVELS     := dce_channel fatimar_dce
export TMPDIR ?= /tmp

.PHONY: all lint phase model bench mutants synth place early check-floorplan ci signoff clean

all: ci

# ----------------------------------------------------------------------------
# RTL and simulations
# ----------------------------------------------------------------------------
RTL_FILES := rtl/dce_pkg.sv $(filter-out rtl/dce_pkg.sv,$(sort $(wildcard rtl/*.sv)))

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module fatimar_dce -Irtl \
	  $(RTL_FILES) $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.sv > build/lint.log 2>&1 || { cat build/lint.log; exit 1; }
	@grep -c '%Warning' build/lint.log | sed 's/^/lint warnings: /'

phase:
	tests/phase/run.sh

include model/model.mk

# ----------------------------------------------------------------------------
# Sign-off groups run in CI
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/dce_channel.toml --only lock,design,bench --out build/signoff/bench_dce_channel
	$(SIGNOFF) run signoff/fatimar_dce.toml --only lock,design,bench --out build/signoff/bench_fatimar_dce

mutants:
	$(SIGNOFF) run signoff/fatimar_dce.toml --only mutants --out build/signoff/mutants_fatimar_dce

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
synth-%:
	$(MAKE) -f flow/flow.mk LEVEL=$* THREADS=$(THREADS) synth

place-%:
	$(MAKE) -f flow/flow.mk LEVEL=$* THREADS=$(THREADS) place

early: place-dce_channel synth-fatimar_dce
	$(SIGNOFF) run signoff/dce_channel.toml --early build/dce_channel/3_place.odb --out build/signoff/early_dce_channel
	$(SIGNOFF) run signoff/fatimar_dce.toml --early build/fatimar_dce/1_synth.v --out build/signoff/early_fatimar_dce

check-floorplan: place-dce_channel
	$(MAKE) -f flow/flow.mk LEVEL=dce_channel check

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: lint phase bench place-dce_channel early check-floorplan

clean:
	rm -rf build/*
