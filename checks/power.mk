# power of a sign-off run by group and by unit; POWER_VCD adds the register
# groups' enable duties and the bank activity, over POWER_WINDOW too
POWER_RUN ?= $(BUILD)/signoff/oqb-eco
POWER_NETLIST ?= $(ECO_LAYOUT)/final.v
POWER_LIBERTY ?= $(BUILD)/platform/lib/TT/*.lib
POWER_VCD ?=
POWER_WINDOW ?=

POWER_BREAKDOWN = python3 checks/power_breakdown.py --liberty '$(POWER_LIBERTY)' --netlist $(POWER_NETLIST) \
	$(if $(POWER_VCD),--vcd $(POWER_VCD)) $(if $(POWER_WINDOW),--window $(POWER_WINDOW))

# release 1.1 judged over the workload's burst; only power and IR drop
BURST_CONFIG ?= signoff/oqb_eco_burst.toml

.PHONY: power-breakdown power-breakdown-selftest power-burst power-trace

# The workload run on the RTL with the design's signals traced, for the enable
# duties and the banks' activity (POWER_VCD); release 1.1's with make eco-src
# and BENCH_DESIGN=eco/design.json.
POWER_TRACE_DIR = $(BUILD)/power_trace
POWER_TRACE = $(POWER_TRACE_DIR)/workload.vcd

power-trace: $(POWER_TRACE)

$(POWER_TRACE): $(BENCH_FILES) $(BENCH_DESIGN) checks/power_trace.sv
	mkdir -p $(POWER_TRACE_DIR)
	verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
		-Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j 4 --top-module oqb_tb \
		--Mdir $(POWER_TRACE_DIR)/verilator -o oqb_tb $(BENCH_FILES) checks/power_trace.sv \
		> $(POWER_TRACE_DIR)/verilator.log 2>&1 || { grep -m 5 '%Error' $(POWER_TRACE_DIR)/verilator.log; exit 1; }
	$(POWER_TRACE_DIR)/verilator/oqb_tb +verilator+seed+1 +verilator+rand+reset+2 +test=workload \
		+period_ns=$(BENCH_PERIOD) +vcd=$@ > $(POWER_TRACE_DIR)/workload.log 2>&1
	@$(call bench_verdict,$(POWER_TRACE_DIR)/workload.log) || { echo "power trace: the workload run failed"; exit 1; }

power-breakdown:
	$(POWER_BREAKDOWN) $(POWER_RUN)

# a power table with an instance of no unit must be refused
power-breakdown-selftest:
	rm -rf $(BUILD)/signoff/power-selftest
	mkdir -p $(BUILD)/signoff/power-selftest/power $(BUILD)/signoff/power-selftest/activity
	ln -s $(abspath $(POWER_RUN))/report.json $(BUILD)/signoff/power-selftest/report.json
	ln -s $(abspath $(POWER_RUN))/activity/activity.tcl $(BUILD)/signoff/power-selftest/activity/activity.tcl
	ln -s $(abspath $(POWER_RUN))/power/macro0.lib $(BUILD)/signoff/power-selftest/power/macro0.lib
	cp $(POWER_RUN)/power/instances.tsv $(BUILD)/signoff/power-selftest/power/instances.tsv
	printf 'stray_inv_0\tINVx1_ASAP7_75t_R\t1e-7\t1e-8\t1e-10\t1.1e-7\n' >> $(BUILD)/signoff/power-selftest/power/instances.tsv
	! $(POWER_BREAKDOWN) $(BUILD)/signoff/power-selftest
	@echo "power breakdown selftest: the unknown instance was refused"

power-burst:
	signoff run $(BURST_CONFIG) --only power,ir --out $(BUILD)/signoff/burst
