# ============================================================================
# model.mk : Murphi model checks with rumur
# ============================================================================

MODEL_SRC   := model
MODEL_BUILD := build/model
RUMUR       ?= rumur
MODEL_CC    ?= cc
MODEL_RUMUR := --threads 4 --deadlock-detection stuck --colour off

# ----------------------------------------------------------------------------
# Run table: name, model, constant overrides
# ----------------------------------------------------------------------------

# Resets make the state space grow fastest, so they get their own run with one host id.
MODEL_RUNS := protocol protocol_resets protocol_deadlock pipeline

protocol_MODEL          := dce_protocol
protocol_SET            :=
protocol_resets_MODEL   := dce_protocol
protocol_resets_SET     := HOST_IDS=1 RESETS=1
protocol_deadlock_MODEL := dce_protocol
protocol_deadlock_SET   := HOST_IDS=3 DATA=false DN_CREDITS=2
pipeline_MODEL          := dce_pipeline
pipeline_SET            :=

# Each fault run must stop on the named error.
MODEL_FAULTS := fault_valid_on_merge fault_fill_line_match fault_evict_behind \
                fault_no_generation fault_no_reserve fault_no_bypass fault_early_merge_done

fault_valid_on_merge_MODEL   := dce_protocol
fault_valid_on_merge_SET     := FAULT_VALID_ON_MERGE=true
fault_valid_on_merge_ERROR   := clean line holds far content
fault_fill_line_match_MODEL  := dce_protocol
fault_fill_line_match_SET    := FAULT_FILL_AT_MISS=true FAULT_LINE_MATCH=true
fault_fill_line_match_ERROR  := READ_HIT tag mismatch
fault_evict_behind_MODEL     := dce_protocol
fault_evict_behind_SET       := FAULT_EVICT_BEHIND=true
fault_evict_behind_ERROR     := read data
fault_no_generation_MODEL    := dce_protocol
fault_no_generation_SET      := HOST_IDS=1 RESETS=1 FAULT_NO_GENERATION=true
fault_no_generation_ERROR    := unexpected far response
fault_no_reserve_MODEL       := dce_protocol
fault_no_reserve_SET         := HOST_IDS=3 DATA=false DN_CREDITS=2 RESERVE_QUEUE=false
fault_no_reserve_ERROR       := deadlock
fault_no_bypass_MODEL        := dce_pipeline
fault_no_bypass_SET          := FAULT_NO_BYPASS=true
fault_no_bypass_ERROR        := tracker view
fault_early_merge_done_MODEL := dce_pipeline
fault_early_merge_done_SET   := FAULT_EARLY_MERGE_DONE=true
fault_early_merge_done_ERROR := DRAM access order

# ----------------------------------------------------------------------------
# Build one checker: copy the model with its constants set, generate, compile
# ----------------------------------------------------------------------------

model_name  = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))

# $(1) run name
define model_checker
	@mkdir -p $(MODEL_BUILD)
	sed -E -e '' $(foreach kv,$($(1)_SET),-e 's/^(  $(call model_name,$(kv)) +: )[^;]*;/\1$(call model_value,$(kv));/') \
	    $(MODEL_SRC)/$($(1)_MODEL).m > $(MODEL_BUILD)/$(1).m
	$(foreach kv,$($(1)_SET),grep -Eq '^  $(call model_name,$(kv)) +: $(call model_value,$(kv));' $(MODEL_BUILD)/$(1).m || \
	    { echo "$(1): constant $(kv) not set"; exit 1; };)
	$(RUMUR) $(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model model-faults $(addprefix model-,$(MODEL_RUNS) $(MODEL_FAULTS))

model: $(addprefix model-,$(MODEL_RUNS))

model-faults: $(addprefix model-,$(MODEL_FAULTS))

$(addprefix model-,$(MODEL_RUNS)): model-%:
	$(call model_checker,$*)
	@$(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || \
	    { tail -n 60 $(MODEL_BUILD)/$*.log; echo "model $*: FAIL"; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "model $*: no verdict"; exit 1; }
	@echo "model $*: PASS, $$(grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$*.log | tr -s ' \t' ' ')"

$(addprefix model-,$(MODEL_FAULTS)): model-%:
	$(call model_checker,$*)
	@if $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; then \
	    echo "model $*: no counterexample"; exit 1; fi
	@grep -q "$($*_ERROR)" $(MODEL_BUILD)/$*.log || \
	    { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $*: wrong error"; exit 1; }
	@echo "model $*: counterexample found ($($*_ERROR))"
