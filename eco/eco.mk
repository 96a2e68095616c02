# release 1.1, opcode 3, as a functional ECO on release 1.0's database

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := eco/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco-src eco-synth

# The patched copy is remade on every call, and a file is replaced only where
# its content changed, so that a patch edited by a fault reaches the testbench
# while an unchanged copy keeps its date.
eco-src:
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new
	cp -r rtl tb model $(ECO_DIR)/src.new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR)/src.new < $$patch || exit 1; done
	mkdir -p $(ECO_SRC)
	rsync -r --checksum --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/src.new

$(ECO_RTL): eco-src
	@test -f $@

eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

$(ECO_SYNTH_DIR)/$(DESIGN_TOP).v: $(PLATFORM_MANIFEST) $(ECO_RTL) $(ECO_DESIGN) $(SDC_FILES) $(SYNTH_SCRIPT)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(BUILD)/platform/platform.tcl,$(ECO_SYNTH_DIR),$(DESIGN_TOP),$(FUNC_SDC),$(ECO_RTL))
	cat $(ECO_SYNTH_DIR)/summary.txt
