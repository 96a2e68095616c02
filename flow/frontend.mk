PLATFORM_MANIFEST := $(BUILD)/platform/platform.mk
SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equivalence

DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# the last netlist of the placement flow, or the synthesized one before that flow has run
NETLIST ?= $(firstword $(wildcard $(BUILD)/layout/3_place.v) $(SYNTH_DIR)/$(DESIGN_TOP).v)

# function only: the test clock is stopped and the scan outputs, which the chains rewire, are not compared
EQUIV_CLOCKS := clk scan_clk
EQUIV_HELD := scan_en=0 test_mode=0
EQUIV_REMOVED := scan_out

.PHONY: platform synth equivalence

platform: $(PLATFORM_MANIFEST)

$(PLATFORM_MANIFEST): flow/setup.py
	python3 flow/setup.py $(BUILD)/platform

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(PLATFORM_MANIFEST) $(RTL_FILES) design.json $(SDC_FILES) $(SYNTH_SCRIPT)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(BUILD)/platform/platform.tcl,$(SYNTH_DIR),$(DESIGN_TOP),$(FUNC_SDC),$(RTL_FILES))
	cat $(SYNTH_DIR)/summary.txt

equivalence: $(NETLIST) $(PLATFORM_MANIFEST) $(SYNTH_DIR)/$(DESIGN_TOP).v
	$(call prove_equal,$(PLATFORM_MANIFEST),$(NETLIST),$(EQUIV_DIR),$(SYNTH_DIR)/stages,$(EQUIV_CLOCKS),$(EQUIV_HELD),$(EQUIV_REMOVED))
