include tools/sim.mk

# release 1.0 by default, release 1.1 through make eco-bench
BUILD ?= build
BENCH_DESIGN := design.json
BENCH_DIR := $(BUILD)/bench
bench_json = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))$(1)))')
BENCH_RTL := $(call bench_json,["files"])
BENCH_TB := $(call bench_json,["bench"]["files"])
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_MODELS := tb/fakeram_256x64.v $(addprefix $(BENCH_CELLS)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
BENCH_PERIOD := 1.176
BENCH_RUNS := workload random.1 random.2 single_input contention pool_full bank_reuse control drops reset+reset_stream \
	backpressure+fifo_fill read_window+ordering
ECO_BENCH_RUNS := workload random.1 random.2 single_input contention pool_full bank_reuse control+every_cap drops \
	reset+reset_stream backpressure+fifo_fill read_window+ordering
BENCH_BIN := $(BENCH_DIR)/verilator/oqb_tb

# run names to plusargs, random.2 giving +test=random +seed=2
bench_words = $(subst ., ,$(1))
bench_args = +test=$(word 1,$(call bench_words,$(1))) $(if $(word 2,$(call bench_words,$(1))),+seed=$(word 2,$(call bench_words,$(1))))

# a run passes when its last line of its own is BENCH PASS
bench_verdict = ! grep -q -e 'BENCH FAIL' -e '%Error' $(1) \
	&& grep -v -e '^- ' -e '^FIGURE ' -e '^$(SIM): ' -e ': warning: ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: bench bench-sim eco-bench

bench: $(BENCH_RUNS:%=$(BENCH_DIR)/%.pass)

# the patched copy first, since the file lists name it
eco-bench: eco-src
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO_DESIGN) BENCH_DIR=$(ECO_DIR)/bench BENCH_RUNS="$(ECO_BENCH_RUNS)"

bench-sim: $(BENCH_RUNS:%=$(BENCH_DIR)/%.sim.pass)

$(BENCH_BIN): $(BENCH_FILES) $(BENCH_DESIGN)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
		--x-initial unique --x-assign unique -j 4 --top-module oqb_tb --Mdir $(BENCH_DIR)/verilator -o oqb_tb \
		$(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 || { grep -m 5 '%Error' $(BENCH_DIR)/verilator.log; exit 1; }

$(BENCH_DIR)/%.pass: $(BENCH_BIN)
	@rm -f $@; start=$$(date +%s.%N); \
	$(BENCH_BIN) +verilator+seed+1 +verilator+rand+reset+2 $(call bench_args,$*) +period_ns=$(BENCH_PERIOD) \
		> $(BENCH_DIR)/$*.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if $(call bench_verdict,$(BENCH_DIR)/$*.log); then \
		printf '%-14s pass %6.1f s  %s\n' $* $$seconds "$$(grep '^FIGURE' $(BENCH_DIR)/$*.log | tr '\n' ' ')"; touch $@; \
	else printf '%-14s FAIL %6.1f s\n' $* $$seconds; grep -m 12 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' $(BENCH_DIR)/$*.log; exit 1; fi

$(BENCH_DIR)/files.f: $(BENCH_FILES) $(BENCH_DESIGN)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_FILES) > $@

$(BENCH_DIR)/%.sim.pass: $(BENCH_DIR)/files.f
	@rm -f $@; start=$$(date +%s.%N); \
	$(call sim_run,$(BENCH_DIR)/files.f,oqb_tb,$(call bench_args,$*) +period_ns=$(BENCH_PERIOD),$(BENCH_DIR)/$*.sim.log); \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if $(call bench_verdict,$(BENCH_DIR)/$*.sim.log); then \
		printf '%-14s pass %6.1f s (four-state)\n' $* $$seconds; touch $@; \
	else printf '%-14s FAIL %6.1f s (four-state)\n' $* $$seconds; grep -m 12 -e '^ERROR' -e 'BENCH FAIL' -e '[Ee]rror' $(BENCH_DIR)/$*.sim.log; exit 1; fi
