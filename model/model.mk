BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --deadlock-detection stuck --colour off
MODEL_CC := cc -O2 -mcx16 -pthread

# message runs: ports, ports that always have a head cell, faulty cells from
# the last port, the cycle after a grant from which a port may request another
# column
MESSAGES_ports := 2 1 false 5
MESSAGES_faults := 1 0 true 5
MESSAGES_early := 1 0 false 1

# pipeline runs: fifo credit, inputs that request in every cycle, unused grants
PIPELINE_free := false 0 false
PIPELINE_drops := false 1 true
PIPELINE_fifo := true 2 true

# A run named here passes only when it fails on this assertion. It runs on one
# thread, so that the counterexample is a shortest one.
EXPECT_messages_early := column captures a beat of a cell streamed for another column
THREADS_messages_early := 1

MODEL_RUNS := messages_ports messages_faults messages_early pipeline_free pipeline_drops pipeline_fifo

.PHONY: model $(addprefix model-,$(MODEL_RUNS))
.SECONDARY: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.c) $(MODEL_RUNS:%=$(MODEL_BUILD)/%.m)

# one run at a time, since each verifier takes two threads
.NOTPARALLEL: model

model: $(addprefix model-,$(MODEL_RUNS))

# the verifier generator comes from the distribution's packages
$(MODEL_BUILD):
	mkdir -p $@
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

$(MODEL_BUILD)/messages_%.m: model/oqb_messages.m model/model.mk | $(MODEL_BUILD)
	sed -e 's/^  PORTS: .*/  PORTS: $(word 1,$(MESSAGES_$*));/' \
	    -e 's/^  STEADY_PORTS: .*/  STEADY_PORTS: $(word 2,$(MESSAGES_$*));/' \
	    -e 's/^  FAULTS: .*/  FAULTS: $(word 3,$(MESSAGES_$*));/' \
	    -e 's/^  SWITCH_AFTER: .*/  SWITCH_AFTER: $(word 4,$(MESSAGES_$*));/' $< > $@
	grep -q '^  PORTS: $(word 1,$(MESSAGES_$*));' $@
	grep -q '^  STEADY_PORTS: $(word 2,$(MESSAGES_$*));' $@
	grep -q '^  FAULTS: $(word 3,$(MESSAGES_$*));' $@
	grep -q '^  SWITCH_AFTER: $(word 4,$(MESSAGES_$*));' $@

$(MODEL_BUILD)/pipeline_%.m: model/oqb_pipeline.m model/model.mk | $(MODEL_BUILD)
	sed -e 's/^  FIFO_CREDIT: .*/  FIFO_CREDIT: $(word 1,$(PIPELINE_$*));/' \
	    -e 's/^  STEADY_INPUTS: .*/  STEADY_INPUTS: $(word 2,$(PIPELINE_$*));/' \
	    -e 's/^  UNUSED_GRANTS: .*/  UNUSED_GRANTS: $(word 3,$(PIPELINE_$*));/' $< > $@
	grep -q '^  FIFO_CREDIT: $(word 1,$(PIPELINE_$*));' $@
	grep -q '^  STEADY_INPUTS: $(word 2,$(PIPELINE_$*));' $@
	grep -q '^  UNUSED_GRANTS: $(word 3,$(PIPELINE_$*));' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --threads $(or $(THREADS_$*),2) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<

# the log keeps the counterexample when a run fails
$(addprefix model-,$(MODEL_RUNS)): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	grep -E 'states, |No error found|error\(s\) found|Assertion failed|failed|violated|not hit' $(MODEL_BUILD)/$*.log | sort -u; \
	if [ $$status -eq 124 ]; then echo "model $* ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ -z '$(EXPECT_$*)' ]; then exit $$status; fi; \
	if [ $$status -ne 0 ] && grep -q 'Assertion failed: .*: $(EXPECT_$*)$$' $(MODEL_BUILD)/$*.log; then \
	  echo "model $* failed as expected"; \
	else \
	  echo "model $* did not fail on: $(EXPECT_$*)"; exit 1; \
	fi
