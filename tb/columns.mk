# two columns on shared rows; needs BENCH_RTL, BENCH_MODELS and bench_verdict from tb/bench.mk
COLUMNS_DIR := $(BUILD)/columns
COLUMNS_FILES := $(BENCH_RTL) $(BENCH_MODELS) tb/oqb_columns_tb.sv
COLUMNS_BIN := $(COLUMNS_DIR)/verilator/oqb_columns_tb
COLUMNS_EARLY := 4

# the run that breaks the request rule must lose or corrupt a cell at a column
columns_lost = grep -q -E '^ERROR cycle [0-9]+: column [AB] (lost|corrupted) cell' $(1) && grep -q '^BENCH FAIL' $(1)

.PHONY: columns columns-sim

columns: $(COLUMNS_DIR)/rule.pass $(COLUMNS_DIR)/early.pass

columns-sim: $(COLUMNS_DIR)/rule.sim.pass

# unoptimized C++ builds in a third of the time, and the two runs are short
$(COLUMNS_BIN): $(COLUMNS_FILES) design.json
	mkdir -p $(COLUMNS_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
		--x-initial unique --x-assign unique -j 4 -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' --top-module oqb_columns_tb --Mdir $(COLUMNS_DIR)/verilator -o oqb_columns_tb \
		$(COLUMNS_FILES) > $(COLUMNS_DIR)/verilator.log 2>&1 || { grep -m 5 '%Error' $(COLUMNS_DIR)/verilator.log; exit 1; }

$(COLUMNS_DIR)/rule.pass: $(COLUMNS_BIN)
	@rm -f $@; start=$$(date +%s.%N); \
	$(COLUMNS_BIN) +verilator+seed+1 +verilator+rand+reset+2 +seed=1 +period_ns=$(BENCH_PERIOD) > $(COLUMNS_DIR)/rule.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if $(call bench_verdict,$(COLUMNS_DIR)/rule.log); then \
		printf '%-14s pass %6.1f s  %s\n' columns $$seconds "$$(grep '^FIGURE' $(COLUMNS_DIR)/rule.log | tr '\n' ' ')"; touch $@; \
	else printf '%-14s FAIL %6.1f s\n' columns $$seconds; grep -m 12 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' $(COLUMNS_DIR)/rule.log; exit 1; fi

$(COLUMNS_DIR)/early.pass: $(COLUMNS_BIN)
	@rm -f $@; start=$$(date +%s.%N); \
	$(COLUMNS_BIN) +verilator+seed+1 +verilator+rand+reset+2 +seed=1 +early=$(COLUMNS_EARLY) +period_ns=$(BENCH_PERIOD) \
		> $(COLUMNS_DIR)/early.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if $(call columns_lost,$(COLUMNS_DIR)/early.log); then \
		printf '%-14s pass %6.1f s  request at G+%d fails as it must: %s\n' columns.early $$seconds $$((5 - $(COLUMNS_EARLY))) \
			"$$(grep -m 1 -E 'column [AB] (lost|corrupted) cell' $(COLUMNS_DIR)/early.log | sed 's/^ERROR //')"; touch $@; \
	else printf '%-14s FAIL %6.1f s  a request at G+%d lost no cell\n' columns.early $$seconds $$((5 - $(COLUMNS_EARLY))); \
		grep -m 12 -e '^ERROR' -e 'BENCH' -e '%Error' $(COLUMNS_DIR)/early.log; exit 1; fi

$(COLUMNS_DIR)/files.f: $(COLUMNS_FILES) design.json
	mkdir -p $(COLUMNS_DIR)
	printf '%s\n' $(COLUMNS_FILES) > $@

$(COLUMNS_DIR)/rule.sim.pass: $(COLUMNS_DIR)/files.f
	@rm -f $@; start=$$(date +%s.%N); \
	$(call sim_run,$(COLUMNS_DIR)/files.f,oqb_columns_tb,+seed=1 +period_ns=$(BENCH_PERIOD),$(COLUMNS_DIR)/rule.sim.log); \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if $(call bench_verdict,$(COLUMNS_DIR)/rule.sim.log); then \
		printf '%-14s pass %6.1f s (four-state)\n' columns $$seconds; touch $@; \
	else printf '%-14s FAIL %6.1f s (four-state)\n' columns $$seconds; grep -m 12 -e '^ERROR' -e 'BENCH FAIL' -e '[Ee]rror' $(COLUMNS_DIR)/rule.sim.log; exit 1; fi
