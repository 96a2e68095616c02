# counters carried past two bytes and read back; needs BENCH_RTL, BENCH_MODELS, BENCH_PERIOD and bench_verdict from tb/bench.mk
COUNTERS_DIR := $(BUILD)/counters
COUNTERS_FILES := $(BENCH_RTL) $(BENCH_MODELS) tb/oqb_counters_tb.sv
COUNTERS_BIN := $(COUNTERS_DIR)/verilator/oqb_counters_tb

# events per counter: past 2^16 in about 560,000 cycles, and past 2^24 in 143 million
COUNTERS_EVENTS_short := 65600
COUNTERS_EVENTS_long := 16777280

.PHONY: counters counters-long

counters: $(COUNTERS_DIR)/short.pass

counters-long: $(COUNTERS_DIR)/long.pass

$(COUNTERS_BIN): $(COUNTERS_FILES) design.json
	mkdir -p $(COUNTERS_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
		--x-initial unique --x-assign unique -j 4 -MAKEFLAGS 'OPT_FAST=-O3' --top-module oqb_counters_tb --Mdir $(COUNTERS_DIR)/verilator -o oqb_counters_tb \
		$(COUNTERS_FILES) > $(COUNTERS_DIR)/verilator.log 2>&1 || { grep -m 5 '%Error' $(COUNTERS_DIR)/verilator.log; exit 1; }

$(COUNTERS_DIR)/short.pass $(COUNTERS_DIR)/long.pass: $(COUNTERS_DIR)/%.pass: $(COUNTERS_BIN)
	@rm -f $@; start=$$(date +%s.%N); \
	$(COUNTERS_BIN) +verilator+seed+1 +verilator+rand+reset+2 +drops=$(COUNTERS_EVENTS_$*) \
		+period_ns=$(BENCH_PERIOD) > $(COUNTERS_DIR)/$*.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if $(call bench_verdict,$(COUNTERS_DIR)/$*.log); then \
		printf '%-14s pass %6.1f s  %s\n' counters.$* $$seconds "$$(grep '^cycle' $(COUNTERS_DIR)/$*.log | tail -n 1)"; touch $@; \
	else printf '%-14s FAIL %6.1f s\n' counters.$* $$seconds; grep -m 12 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' $(COUNTERS_DIR)/$*.log; exit 1; fi
