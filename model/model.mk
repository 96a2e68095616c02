BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck --colour off
MODEL_CC := cc -O2 -mcx16 -pthread

# pipeline runs: fifo credit, inputs that request in every cycle, unused grants
PIPELINE_free := false 0 false
PIPELINE_drops := false 1 true
PIPELINE_fifo := true 2 true

MODEL_RUNS := messages pipeline_free pipeline_drops pipeline_fifo

.PHONY: model $(addprefix model-,$(MODEL_RUNS))
.SECONDARY: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.c) $(filter-out $(MODEL_BUILD)/messages.m,$(MODEL_RUNS:%=$(MODEL_BUILD)/%.m))

# one run at a time, since each verifier takes two threads
.NOTPARALLEL: model

model: $(addprefix model-,$(MODEL_RUNS))

# the verifier generator comes from the distribution's packages
$(MODEL_BUILD):
	mkdir -p $@
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

$(MODEL_BUILD)/messages.c: model/oqb_messages.m | $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/pipeline_%.m: model/oqb_pipeline.m model/model.mk | $(MODEL_BUILD)
	sed -e 's/^  FIFO_CREDIT: .*/  FIFO_CREDIT: $(word 1,$(PIPELINE_$*));/' \
	    -e 's/^  STEADY_INPUTS: .*/  STEADY_INPUTS: $(word 2,$(PIPELINE_$*));/' \
	    -e 's/^  UNUSED_GRANTS: .*/  UNUSED_GRANTS: $(word 3,$(PIPELINE_$*));/' $< > $@
	grep -q '^  FIFO_CREDIT: $(word 1,$(PIPELINE_$*));' $@
	grep -q '^  STEADY_INPUTS: $(word 2,$(PIPELINE_$*));' $@
	grep -q '^  UNUSED_GRANTS: $(word 3,$(PIPELINE_$*));' $@

$(MODEL_BUILD)/pipeline_%.c: $(MODEL_BUILD)/pipeline_%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<

# the log keeps the counterexample when a run fails
$(addprefix model-,$(MODEL_RUNS)): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	grep -E 'states, |No error found|error\(s\) found|failed|violated|not hit' $(MODEL_BUILD)/$*.log | sort -u; \
	if [ $$status -eq 124 ]; then echo "model $* ran past $(MODEL_TIMEOUT) s"; fi; \
	exit $$status
