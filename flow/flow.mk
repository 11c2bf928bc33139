# ============================================================================
# flow.mk : synthesis to placement, one level at a time
# ============================================================================

LEVEL        ?= dce_channel
THREADS      ?= 8
PARTITION    := dce_channel
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR    ?= build/$(LEVEL)
LOG_DIR      := $(BUILD_DIR)/logs
YOSYS        ?= yosys
OPENROAD     ?= openroad
PYTHON_EXE   ?= python3

# The macro models in rtl/ are for simulation; synthesis takes the macros
# from their Liberty views.
# The partition reads only its own units, so that a change at the top leaves
# its stages alone.
PARTITION_UNITS := dce_sync dce_clock_gate dce_ring_node dce_line_in dce_gearbox_down dce_gearbox_up \
                   dce_fill_merge dce_line_out dce_channel
ifeq ($(LEVEL),dce_channel)
RTL_FILES    ?= rtl/dce_pkg.sv $(foreach unit,$(PARTITION_UNITS),rtl/$(unit).sv)
else
RTL_FILES    ?= rtl/dce_pkg.sv $(filter-out rtl/dce_pkg.sv rtl/fakeram%,$(sort $(wildcard rtl/*.sv)))
endif

export LEVEL THREADS PLATFORM_DIR BUILD_DIR RTL_FILES PARTITION

# ----------------------------------------------------------------------------
# Liberty, unpacked for ABC
# ----------------------------------------------------------------------------
LIB_DIR      := $(BUILD_DIR)/lib
VT_TAGS      := L R SL
LIB_GROUPS   := AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120 SEQ_%_SS_nldm_220123
SLOW_LIBS    := $(foreach vt,$(VT_TAGS),$(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)VT,$(group)).lib))
FAST_LIBS    := $(subst _SS_,_FF_,$(subst $(LIB_DIR)/,$(LIB_DIR)_fast/,$(SLOW_LIBS)))
TYPICAL_LIBS := $(subst _SS_,_TT_,$(subst $(LIB_DIR)/,$(LIB_DIR)_typical/,$(SLOW_LIBS)))
export LIB_DIR

define unpack_lib
	@mkdir -p $(dir $@)
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$(notdir $@).gz ]; then \
	  gzip -dc $(PLATFORM_DIR)/lib/NLDM/$(notdir $@).gz > $@; \
	else \
	  cp $(PLATFORM_DIR)/lib/NLDM/$(notdir $@) $@; \
	fi
endef

$(LIB_DIR)/%.lib:
	$(unpack_lib)
$(LIB_DIR)_fast/%.lib:
	$(unpack_lib)
$(LIB_DIR)_typical/%.lib:
	$(unpack_lib)

$(LOG_DIR) $(BUILD_DIR)/reports:
	mkdir -p $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place tree cts grt route eco patch final abstract handoff pictures check clean_level

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
tree: $(BUILD_DIR)/4_1_tree.odb
cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_2_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
patch: $(BUILD_DIR)/5_4_patch.odb
final: $(BUILD_DIR)/6_final.gds
abstract: $(BUILD_DIR)/$(LEVEL).lef $(foreach corner,slow typical fast,$(BUILD_DIR)/$(LEVEL)_$(corner).lib) $(BUILD_DIR)/$(LEVEL)_latency.txt

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# Each stage depends on a stamp that holds the hash of its inputs' contents.
STAMP_DIR    := $(BUILD_DIR)/stamps
ROUTE_CONFIG := $(wildcard flow/config/$(LEVEL)_route.tcl)
SDC          := constraints/$(LEVEL).sdc

define stage_inputs
$(STAMP_DIR)/$(1).sha: $(2) FORCE
	@flow/stamp.sh $$@ $(2)
endef

.PHONY: FORCE
FORCE:

# The top places the partition by its abstract, built from the partition's
# routed database.
ifeq ($(LEVEL),$(PARTITION))
PARTITION_VIEWS :=
PARTITION_GDS   :=
else
PARTITION_VIEWS := build/$(PARTITION)/$(PARTITION).lef $(foreach corner,slow typical fast,build/$(PARTITION)/$(PARTITION)_$(corner).lib) \
                   build/$(PARTITION)/$(PARTITION)_latency.txt
PARTITION_GDS   := build/$(PARTITION)/6_final.gds
$(PARTITION_VIEWS):
	$(MAKE) -f flow/flow.mk LEVEL=$(PARTITION) abstract
$(PARTITION_GDS):
	$(MAKE) -f flow/flow.mk LEVEL=$(PARTITION) final
endif

# The top builds its partition and SRAM clock branches with a script of its
# own, and repairs hold after the tree in one session a corner, the slow one
# first, where slew, capacitance and setup are repaired too, then sizes for
# setup once more at the slow corner. After global
# routing it repairs slew and capacitance on the guides' parasitics and levels
# the clock leaves again. The timing sessions there (grt_session.tcl: setup at
# the slow corner, hold at the fast one, sizing at the slow one) are left out
# of the default: on R049's global routes the setup session's repair_timing
# stopped after 11 minutes with GRT-0228 (an edge usage of 65535 in the
# incremental router). Setup and hold are repaired on the routed top instead
# (ECO_ROUNDS). GRT_SESSIONS=setup:slow on make's command line runs them.
ifeq ($(LEVEL),$(PARTITION))
TREE_SCRIPT  :=
HOLD_SCRIPT  :=
HOLD_CONFIG  :=
HOLD_CORNERS :=
RECOVER_SCRIPT :=
GRT_REPAIR_SCRIPT :=
GRT_REPAIR_INPUTS :=
GRT_SESSIONS :=
else
TREE_SCRIPT  := flow/cts_top.tcl
HOLD_SCRIPT  := flow/hold_repair.tcl
HOLD_CONFIG  := flow/config/$(LEVEL)_hold.tcl
HOLD_CORNERS := slow fast
RECOVER_SCRIPT := flow/setup_recover.tcl
GRT_REPAIR_SCRIPT := flow/grt_repair.tcl
GRT_REPAIR_INPUTS := flow/grt_repair.tcl flow/clock_relevel.tcl flow/grt_session.tcl $(HOLD_CONFIG)
GRT_SESSIONS ?=
endif

# The routed top is repaired in rounds of one corner each: threshold swaps at
# the slow corner, which move no cell; setup at the slow
# corner (SRAM clock pins back to their targets, port buffers, slew, sizing
# and buffers); hold at the fast corner; then threshold swaps at the slow
# corner again for what the hold cells cost there. Each round reads the
# extracted parasitics of the one before and routes only the nets that it
# changed and the nets whose routes the incremental global router took out
# (those of the swapped cells among them). A round whose detailed route stops on a pin without an access
# point (DRT-1231) exits with status 3 after taking out the wires around that
# pin, and eco_route.tcl routes again in a new session. R049 ran these four
# rounds in this order. The stage notes each round that ends (its stamp
# copied to stamps/eco_round_N.done; 0 is eco.tcl, whose database is kept as
# 5_3_eco_0.odb), and a run of the stage with the same inputs starts at the
# first round not noted, so that a stage cut off by a session's end goes on
# from its last finished round (tests/stages/run.sh).
ifeq ($(LEVEL),$(PARTITION))
ECO_ROUNDS :=
ECO_INPUTS :=
else
ECO_ROUNDS := vt:slow setup:slow hold:fast vt:slow
ECO_INPUTS := flow/eco_corner.tcl flow/eco_route.tcl flow/extract.tcl flow/config/$(LEVEL)_eco.tcl $(HOLD_CONFIG)
endif

# Every stage from the floorplan on reads the partition's timing views, so a
# new view reruns the top from its placement even where the floorplan's
# database comes out the same.
$(eval $(call stage_inputs,synth,$(RTL_FILES) flow/synth.tcl flow/config/$(LEVEL).tcl $(SLOW_LIBS)))
$(eval $(call stage_inputs,floorplan,$(BUILD_DIR)/1_synth.v $(PARTITION_VIEWS) flow/floorplan.tcl flow/floorplan_$(LEVEL).tcl \
                                     flow/pdn.tcl flow/scan.tcl flow/load.tcl flow/config/$(LEVEL).tcl $(SDC)))
$(eval $(call stage_inputs,place,$(BUILD_DIR)/2_floorplan.odb $(PARTITION_VIEWS) flow/place.tcl flow/scan.tcl flow/load.tcl flow/report.tcl \
                                 flow/config/$(LEVEL).tcl $(SDC)))
$(eval $(call stage_inputs,tree,$(BUILD_DIR)/3_place.odb $(PARTITION_VIEWS) $(FAST_LIBS) flow/cts.tcl $(TREE_SCRIPT) flow/load.tcl \
                                flow/report.tcl flow/config/$(LEVEL).tcl $(ROUTE_CONFIG) $(SDC)))
$(eval $(call stage_inputs,cts,$(BUILD_DIR)/4_1_tree.odb $(PARTITION_VIEWS) flow/cts_repair.tcl flow/load.tcl flow/report.tcl \
                               flow/config/$(LEVEL).tcl $(ROUTE_CONFIG) $(SDC) $(HOLD_SCRIPT) $(if $(HOLD_SCRIPT),flow/names.tcl) $(HOLD_CONFIG) $(RECOVER_SCRIPT)))
$(eval $(call stage_inputs,grt,$(BUILD_DIR)/4_cts.odb $(PARTITION_VIEWS) flow/global_route.tcl flow/port_buffers.tcl flow/load.tcl flow/report.tcl $(ROUTE_CONFIG) \
                               $(wildcard flow/config/$(LEVEL)_grt.tcl) $(SDC) $(GRT_REPAIR_INPUTS)))
$(eval $(call stage_inputs,route,$(BUILD_DIR)/5_1_grt.odb $(PARTITION_VIEWS) flow/detail_route.tcl flow/load.tcl $(ROUTE_CONFIG)))
$(eval $(call stage_inputs,eco,$(BUILD_DIR)/5_2_route.odb $(PARTITION_VIEWS) flow/eco.tcl flow/port_buffers.tcl flow/load.tcl flow/report.tcl $(ROUTE_CONFIG) $(SDC) \
                               $(ECO_INPUTS)))
$(eval $(call stage_inputs,patch,$(BUILD_DIR)/5_3_eco.odb $(PARTITION_VIEWS) flow/extract.tcl flow/patch.tcl flow/eco_route.tcl flow/patch_report.tcl flow/load.tcl \
                                 flow/report.tcl $(ROUTE_CONFIG) $(SDC)))
$(eval $(call stage_inputs,final,$(BUILD_DIR)/5_4_patch.odb $(PARTITION_VIEWS) flow/final.tcl flow/names.tcl flow/load.tcl flow/report.tcl $(SDC)))
$(eval $(call stage_inputs,gds,$(BUILD_DIR)/6_final.odb flow/gds.py $(PARTITION_GDS)))

# ----------------------------------------------------------------------------
# Stage rules
# ----------------------------------------------------------------------------
# From the clock tree on, both corners are loaded for hold repair.
OPENROAD_RUN = $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha | $(LOG_DIR) $(BUILD_DIR)/reports
	$(YOSYS) -c flow/synth.tcl -l $(LOG_DIR)/1_synth.log > /dev/null

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	$(OPENROAD_RUN) -log $(LOG_DIR)/2_floorplan.log flow/floorplan.tcl > $(LOG_DIR)/2_floorplan.out

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/place.sha
	$(OPENROAD_RUN) -log $(LOG_DIR)/3_place.log flow/place.tcl > $(LOG_DIR)/3_place.out
	$(PYTHON_EXE) flow/image.py > $(LOG_DIR)/image_3_place.log

$(BUILD_DIR)/4_1_tree.odb: $(STAMP_DIR)/tree.sha
	CORNERS="slow fast" $(OPENROAD_RUN) -log $(LOG_DIR)/4_1_tree.log flow/cts.tcl > $(LOG_DIR)/4_1_tree.out

$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sha
	touch $(STAMP_DIR)/cts.partial
	CORNERS="slow fast" $(OPENROAD_RUN) -log $(LOG_DIR)/4_cts.log flow/cts_repair.tcl > $(LOG_DIR)/4_cts.out
	for corner in $(HOLD_CORNERS); do \
	  CORNERS=$$corner $(OPENROAD_RUN) -log $(LOG_DIR)/4_cts_hold_$$corner.log $(HOLD_SCRIPT) \
	    > $(LOG_DIR)/4_cts_hold_$$corner.out || { rm -f $@; exit 1; }; \
	done
	$(if $(RECOVER_SCRIPT),CORNERS=slow $(OPENROAD_RUN) -log $(LOG_DIR)/4_cts_recover.log $(RECOVER_SCRIPT) \
	  > $(LOG_DIR)/4_cts_recover.out || { rm -f $@; exit 1; })
	rm -f $(STAMP_DIR)/cts.partial

$(BUILD_DIR)/5_1_grt.odb: $(STAMP_DIR)/grt.sha
	touch $(STAMP_DIR)/grt.partial
	CORNERS="slow fast" $(OPENROAD_RUN) -log $(LOG_DIR)/5_1_grt.log flow/global_route.tcl > $(LOG_DIR)/5_1_grt.out
	cp $@ $(BUILD_DIR)/5_1_grt_routed.odb
	$(if $(GRT_REPAIR_SCRIPT),CORNERS=slow $(OPENROAD_RUN) -log $(LOG_DIR)/5_1_grt_repair.log $(GRT_REPAIR_SCRIPT) \
	  > $(LOG_DIR)/5_1_grt_repair.out || { rm -f $@; exit 1; })
	$(if $(GRT_SESSIONS),for session in $(GRT_SESSIONS); do \
	  step=$${session%%:*}; corner=$${session##*:}; \
	  GRT_STEP=$$step CORNERS=$$corner $(OPENROAD_RUN) -log $(LOG_DIR)/5_1_grt_$$step.log flow/grt_session.tcl \
	    > $(LOG_DIR)/5_1_grt_$$step.out || { rm -f $@; exit 1; }; \
	done)
	rm -f $(STAMP_DIR)/grt.partial

$(BUILD_DIR)/5_2_route.odb: $(STAMP_DIR)/route.sha
	$(OPENROAD_RUN) -log $(LOG_DIR)/5_2_route.log flow/detail_route.tcl > $(LOG_DIR)/5_2_route.out

$(BUILD_DIR)/5_3_eco.odb: $(STAMP_DIR)/eco.sha
	touch $(STAMP_DIR)/eco.partial
	if cmp -s $(STAMP_DIR)/eco.sha $(STAMP_DIR)/eco_round_0.done && [ -f $(BUILD_DIR)/5_3_eco_0.odb ]; then \
	  echo "eco: eco.tcl ended in an earlier run of this stage with the same inputs; 5_3_eco_0.odb is kept"; \
	  cp $(BUILD_DIR)/5_3_eco_0.odb $@; \
	else \
	  rm -f $(STAMP_DIR)/eco_round_*.done; \
	  CORNERS="slow fast" $(OPENROAD_RUN) -log $(LOG_DIR)/5_3_eco.log flow/eco.tcl > $(LOG_DIR)/5_3_eco.out \
	    || { rm -f $@; exit 1; }; \
	  cp $@ $(BUILD_DIR)/5_3_eco_0.odb; \
	  cp $(STAMP_DIR)/eco.sha $(STAMP_DIR)/eco_round_0.done; \
	fi
	$(if $(ECO_ROUNDS),input=5_3_eco; index=0; \
	for round in $(ECO_ROUNDS); do \
	  step=$${round%%:*}; corner=$${round##*:}; index=$$((index + 1)); output=5_3_eco_$${index}_$$step; \
	  if cmp -s $(STAMP_DIR)/eco.sha $(STAMP_DIR)/eco_round_$$index.done && [ -f $(BUILD_DIR)/$$output.odb ]; then \
	    echo "eco: round $$index ($$step) ended in an earlier run of this stage with the same inputs; $$output.odb is kept"; \
	    input=$$output; continue; \
	  fi; \
	  rm -f $(STAMP_DIR)/eco_round_$$index.done; \
	  STAGE=$$input $(OPENROAD_RUN) -log $(LOG_DIR)/extract_$$input.log flow/extract.tcl \
	    > $(LOG_DIR)/extract_$$input.out || { rm -f $@; exit 1; }; \
	  ECO_STEP=$$step ECO_INPUT=$$input ECO_OUTPUT=$$output CORNERS=$$corner $(OPENROAD_RUN) \
	    -log $(LOG_DIR)/$$output.log flow/eco_corner.tcl > $(LOG_DIR)/$$output.out; status=$$?; attempt=1; \
	  while [ $$status -eq 3 ]; do \
	    attempt=$$((attempt + 1)); \
	    ECO_RESUME=1 ECO_ATTEMPT=$$attempt ECO_STEP=$$step ECO_OUTPUT=$$output CORNERS=$$corner $(OPENROAD_RUN) \
	      -log $(LOG_DIR)/$${output}_route$$attempt.log flow/eco_route.tcl > $(LOG_DIR)/$${output}_route$$attempt.out; \
	    status=$$?; \
	  done; \
	  [ $$status -eq 0 ] || { rm -f $@; exit 1; }; \
	  cp $(STAMP_DIR)/eco.sha $(STAMP_DIR)/eco_round_$$index.done; \
	  input=$$output; \
	done; \
	cp $(BUILD_DIR)/$$input.odb $@)
	rm -f $(STAMP_DIR)/eco.partial

$(BUILD_DIR)/5_4_patch.odb: $(STAMP_DIR)/patch.sha
	touch $(STAMP_DIR)/patch.partial
	STAGE=5_3_eco $(OPENROAD_RUN) -log $(LOG_DIR)/5_3_extract.log flow/extract.tcl > $(LOG_DIR)/5_3_extract.out
	CORNERS="slow fast" $(OPENROAD_RUN) -log $(LOG_DIR)/5_4_patch.log flow/patch.tcl > $(LOG_DIR)/5_4_patch.out; \
	status=$$?; attempt=1; \
	while [ $$status -eq 3 ]; do \
	  attempt=$$((attempt + 1)); \
	  ECO_RESUME=1 ECO_ATTEMPT=$$attempt ECO_STEP=patch ECO_OUTPUT=5_4_patch $(OPENROAD_RUN) \
	    -log $(LOG_DIR)/5_4_patch_route$$attempt.log flow/eco_route.tcl > $(LOG_DIR)/5_4_patch_route$$attempt.out; \
	  status=$$?; \
	done; \
	[ $$status -eq 0 ] || { rm -f $@; exit 1; }
	CORNERS=slow $(OPENROAD_RUN) -log $(LOG_DIR)/5_4_patch_report.log flow/patch_report.tcl > $(LOG_DIR)/5_4_patch_report.out \
	  || { rm -f $@; exit 1; }
	rm -f $(STAMP_DIR)/patch.partial

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/final.sha
	CORNERS="slow fast" $(OPENROAD_RUN) -log $(LOG_DIR)/6_final.log flow/final.tcl > $(LOG_DIR)/6_final.out

$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/gds.sha
	$(PYTHON_EXE) flow/gds.py > $(LOG_DIR)/6_gds.log
	STAGE=6_final $(PYTHON_EXE) flow/image.py > $(LOG_DIR)/image_6_final.log

# The pictures are drawn again from the stages' DEFs without rerunning them.
pictures:
	for stage in 3_place 6_final; do \
	  if [ -f $(BUILD_DIR)/$$stage.def ]; then STAGE=$$stage $(PYTHON_EXE) flow/image.py > $(LOG_DIR)/image_$$stage.log || exit 1; fi; \
	done

# Views for the top, each corner in a session of its own: with several
# loaded, the fast view gets the slow clock-to-output.
ABSTRACT_SOURCE ?= 6_final
$(eval $(call stage_inputs,abstract,$(BUILD_DIR)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl flow/load.tcl $(SDC)))

$(BUILD_DIR)/$(LEVEL).lef: $(STAMP_DIR)/abstract.sha
	CORNERS=slow ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEW=lef $(OPENROAD_RUN) -log $(LOG_DIR)/abstract_lef.log flow/abstract.tcl > $(LOG_DIR)/abstract_lef.out

$(BUILD_DIR)/$(LEVEL)_latency.txt: $(BUILD_DIR)/$(LEVEL)_slow.lib

$(BUILD_DIR)/$(LEVEL)_%.lib: $(STAMP_DIR)/abstract.sha $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	CORNERS=$* ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEW=lib $(OPENROAD_RUN) -log $(LOG_DIR)/abstract_$*.log flow/abstract.tcl > $(LOG_DIR)/abstract_$*.out

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Read from the final database and the files written beside it. The
# Makefile's handoff target names 6_final.odb and 6_final.gds with -o, so
# that the views never rerun the stages before them. ASAP7 has one set of
# extraction rules, so each corner's SPEF is the final extraction.
HANDOFF_CORNERS := slow typical fast
HANDOFF_SPEFS   := $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_DIR)/$(LEVEL)_$(corner).spef)
HANDOFF_SDCS    := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(BUILD_DIR)/$(LEVEL)_$(mode)_$(corner).sdc))
HANDOFF_CHECK   := $(BUILD_DIR)/reports/handoff_sdc.txt

handoff: $(BUILD_DIR)/6_final.gds abstract $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(BUILD_DIR)/$(LEVEL)_pins.txt $(HANDOFF_CHECK)

$(eval $(call stage_inputs,handoff,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef flow/handoff.tcl flow/load.tcl \
                                   flow/clock_gate_lib.awk $(SDC) /opt/signoff/sdc.tcl $(PARTITION_VIEWS)))
$(eval $(call stage_inputs,pins,$(BUILD_DIR)/6_final.odb flow/pin_order.tcl))

$(BUILD_DIR)/$(LEVEL)_%.spef: $(BUILD_DIR)/6_final.spef
	ln -f $< $@

# The constraints are read on the kit's Liberty with the clock gates' fall
# arc made unconditional, so that shift mode times the gated clocks.
GATE_LIB_DIR := $(BUILD_DIR)/lib_gate
GATE_LIBS    := $(subst $(LIB_DIR),$(GATE_LIB_DIR),$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS))

define gate_lib
	@mkdir -p $(dir $@)
	@case $(notdir $@) in \
	  *_SEQ_*) awk -f flow/clock_gate_lib.awk $< > $@.part && mv $@.part $@ ;; \
	  *)       ln -f $< $@ ;; \
	esac
endef

$(GATE_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib flow/clock_gate_lib.awk
	$(gate_lib)
$(GATE_LIB_DIR)_typical/%.lib: $(LIB_DIR)_typical/%.lib flow/clock_gate_lib.awk
	$(gate_lib)
$(GATE_LIB_DIR)_fast/%.lib: $(LIB_DIR)_fast/%.lib flow/clock_gate_lib.awk
	$(gate_lib)

# One session for each mode and corner, as in sign-off.
$(BUILD_DIR)/$(LEVEL)_%.sdc: $(STAMP_DIR)/handoff.sha $(GATE_LIBS) | $(LOG_DIR)
	LIB_DIR=$(GATE_LIB_DIR) CORNERS=$(lastword $(subst _, ,$*)) MODE=$(firstword $(subst _, ,$*)) \
	  $(OPENROAD_RUN) -log $(LOG_DIR)/handoff_$*.log flow/handoff.tcl > $(LOG_DIR)/handoff_$*.out

$(BUILD_DIR)/$(LEVEL)_pins.txt: $(STAMP_DIR)/pins.sha
	$(OPENROAD) -no_init -no_splash -exit -log $(LOG_DIR)/pin_order.log flow/pin_order.tcl > $(LOG_DIR)/pin_order.out

# Every SDC read back on the netlist and SPEF in a fresh session.
$(HANDOFF_CHECK): $(HANDOFF_SDCS) $(HANDOFF_SPEFS) $(BUILD_DIR)/6_final.v tests/handoff/run.sh tests/handoff/check.tcl flow/clock_gate_lib.awk \
                  $(PARTITION_VIEWS) | $(BUILD_DIR)/reports
	tests/handoff/run.sh $(BUILD_DIR) $(if $(PARTITION_VIEWS),build/$(PARTITION)) > $@.part; \
	  status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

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
