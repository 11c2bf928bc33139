# ============================================================================
# flow.mk : synthesis to placement, one level at a time
# ============================================================================

LEVEL        ?= dce_channel
THREADS      ?= 8
PARTITION    := dce_channel
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR    := build/$(LEVEL)
LOG_DIR      := $(BUILD_DIR)/logs
YOSYS        ?= yosys
OPENROAD     ?= openroad
PYTHON_EXE   ?= python3

# The macro models in rtl/ are for simulation; synthesis takes the macros
# from their Liberty views.
RTL_FILES    := rtl/dce_pkg.sv $(filter-out rtl/dce_pkg.sv rtl/fakeram%,$(sort $(wildcard rtl/*.sv)))

export LEVEL THREADS PLATFORM_DIR BUILD_DIR RTL_FILES PARTITION

# ----------------------------------------------------------------------------
# Liberty, unpacked for ABC
# ----------------------------------------------------------------------------
LIB_DIR      := $(BUILD_DIR)/lib
VT_TAGS      := L R SL
LIB_GROUPS   := AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120 SEQ_%_SS_nldm_220123
SLOW_LIBS    := $(foreach vt,$(VT_TAGS),$(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)VT,$(group)).lib))
export LIB_DIR

$(LIB_DIR)/%.lib: | $(LIB_DIR)
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then \
	  gzip -dc $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@; \
	else \
	  cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@; \
	fi

$(LIB_DIR) $(LOG_DIR) $(BUILD_DIR)/reports:
	mkdir -p $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place abstract check clean_level

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
abstract: $(BUILD_DIR)/$(LEVEL).lef $(BUILD_DIR)/$(LEVEL).lib

$(BUILD_DIR)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/config/$(LEVEL).tcl $(SLOW_LIBS) | $(LOG_DIR) $(BUILD_DIR)/reports
	$(YOSYS) -c flow/synth.tcl -l $(LOG_DIR)/1_synth.log > /dev/null

# The top places the partition by its abstract, built from the partition's
# own placed database.
ifeq ($(LEVEL),$(PARTITION))
FLOORPLAN_INPUTS :=
else
FLOORPLAN_INPUTS := build/$(PARTITION)/$(PARTITION).lef build/$(PARTITION)/$(PARTITION).lib
build/$(PARTITION)/$(PARTITION).lef build/$(PARTITION)/$(PARTITION).lib:
	$(MAKE) -f flow/flow.mk LEVEL=$(PARTITION) abstract
endif

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(FLOORPLAN_INPUTS) flow/floorplan.tcl flow/floorplan_$(LEVEL).tcl \
                              flow/pdn.tcl flow/scan.tcl flow/load.tcl flow/config/$(LEVEL).tcl constraints/$(LEVEL).sdc
	$(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit -log $(LOG_DIR)/2_floorplan.log flow/floorplan.tcl > $(LOG_DIR)/2_floorplan.out

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_floorplan.odb flow/place.tcl flow/scan.tcl flow/load.tcl flow/report.tcl flow/image.py constraints/$(LEVEL).sdc
	$(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit -log $(LOG_DIR)/3_place.log flow/place.tcl > $(LOG_DIR)/3_place.out
	$(PYTHON_EXE) flow/image.py

$(BUILD_DIR)/$(LEVEL).lef $(BUILD_DIR)/$(LEVEL).lib: $(BUILD_DIR)/3_place.odb flow/abstract.tcl constraints/$(LEVEL).sdc
	$(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit -log $(LOG_DIR)/abstract.log flow/abstract.tcl > $(LOG_DIR)/abstract.out

# Every mode's constraints on the placed level, then the floorplan and scan
# targets. A constraint that matches nothing leaves a warning in the log.
check: $(BUILD_DIR)/3_place.odb
	for mode in func shift; do \
	  MODE=$$mode $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit -log $(LOG_DIR)/check_$$mode.log \
	    flow/check_stage.tcl > $(LOG_DIR)/check_$$mode.out; status=$$?; \
	  grep -E "^(PASS|FAIL)" $(LOG_DIR)/check_$$mode.out; \
	  if grep -E "not found|matched no|WARNING STA" $(LOG_DIR)/check_$$mode.log; then \
	    echo "FAIL constraints ($$mode): a constraint matched nothing"; exit 1; fi; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	LEVEL=$(LEVEL) $(OPENROAD) -no_init -no_splash -exit tests/floorplan/check_floorplan.tcl

clean_level:
	rm -rf $(BUILD_DIR)
