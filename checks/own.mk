include tools/own_sim.mk

CHECKS_DIR := $(BUILD)/checks
CHECK_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# cell models
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v) $(KIT_MODEL_DIR)/empty.v
LVT_MODELS := $(CHECKS_DIR)/models/lvt_cells.v
CHECK_MODELS := $(KIT_MODELS) $(LVT_MODELS) tb/fakeram_256x64.v

# The kit models RVT cells only. An LVT cell has the function of its RVT twin,
# so its model is the twin's under the LVT name.
$(LVT_MODELS): $(KIT_MODELS)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

CHECK_SIM := '$(call own_sim_command,$(CHECK_MODELS))'

# scan shift through every chain
SCAN_NETLIST ?= $(BUILD)/layout/final.v
SCAN_SELFTEST_NETLIST ?= $(firstword $(wildcard $(BUILD)/layout/final.v $(BUILD)/layout/3_place.v))
SCAN_CHECK = python3 checks/scan_shift.py --models $(CHECK_MODELS) --simulator $(CHECK_SIM)

.PHONY: check-scan check-scan-selftest check-reset-x check-reset-x-selftest

check-scan: $(LVT_MODELS)
	$(SCAN_CHECK) $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan

# each broken copy must fail
check-scan-selftest: $(LVT_MODELS)
	@test -n "$(SCAN_SELFTEST_NETLIST)" || { echo "FAIL scan selftest: no stitched netlist"; exit 1; }
	@for fault in cut swap; do \
		python3 tests/cases/scan/break_chain.py $$fault $(SCAN_SELFTEST_NETLIST) $(CHECKS_DIR)/selftest/scan_$$fault.v \
			|| { echo "FAIL scan selftest: no $$fault case"; exit 1; }; \
		if $(SCAN_CHECK) $(CHECKS_DIR)/selftest/scan_$$fault.v --work $(CHECKS_DIR)/selftest/scan_$$fault; then \
			echo "FAIL scan selftest: the $$fault case passed"; exit 1; \
		fi; \
	done
	@echo "PASS scan selftest"

# unknown outputs after reset
RESET_X_NETLISTS ?= $(BUILD)/synth/oqb.v $(wildcard $(BUILD)/layout/final.v)
RESET_X_CHECK = python3 checks/reset_x.py --simulator $(CHECK_SIM)

check-reset-x: $(LVT_MODELS)
	$(RESET_X_CHECK) --rtl $(CHECK_RTL_FILES) $(foreach netlist,$(RESET_X_NETLISTS),--netlist $(netlist)) \
		--work $(CHECKS_DIR)/reset_x

# the egress stream register without reset in the RTL, and eg_valid's flop without one in the netlist
RESET_X_SELFTEST_SOURCE ?= rtl/oqb_egress.sv
RESET_X_SELFTEST_RTL := $(patsubst $(RESET_X_SELFTEST_SOURCE),$(CHECKS_DIR)/selftest/rtl/oqb_egress.sv,$(CHECK_RTL_FILES))
RESET_X_SELFTEST_NETLIST := $(CHECKS_DIR)/selftest/netlist/oqb.v

check-reset-x-selftest: $(LVT_MODELS)
	@python3 tests/cases/reset_x/drop_reset.py $(RESET_X_SELFTEST_SOURCE) $(CHECKS_DIR)/selftest/rtl/oqb_egress.sv \
		|| { echo "FAIL reset_x selftest: no RTL case"; exit 1; }
	@if $(RESET_X_CHECK) --rtl $(RESET_X_SELFTEST_RTL) --work $(CHECKS_DIR)/selftest/reset_x_rtl; then \
		echo "FAIL reset_x selftest: the RTL case passed"; exit 1; \
	fi
	@python3 tests/cases/reset_x/unreset_flop.py $(BUILD)/synth/oqb.v $(RESET_X_SELFTEST_NETLIST) \
		|| { echo "FAIL reset_x selftest: no netlist case"; exit 1; }
	@if $(RESET_X_CHECK) --netlist $(RESET_X_SELFTEST_NETLIST) --work $(CHECKS_DIR)/selftest/reset_x_netlist; then \
		echo "FAIL reset_x selftest: the netlist case passed"; exit 1; \
	fi
	@echo "PASS reset_x selftest"
