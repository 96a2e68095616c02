include tools/layout.mk

LAYOUT_DIR := $(BUILD)/layout
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN_TOP).v
LAYOUT_SDC_FILES := $(wildcard constraints/*.sdc)

# floorplan
CORE_UTILIZATION := 50
CORE_MARGIN := 2.0
SRAM_MASTER := fakeram_256x64
MACRO_CHANNEL := 16.5
MACRO_HALO_X := 1.08
MACRO_HALO_Y := 0.54
EGRESS_BAND := 10.8
PIN_LAYERS := M5 M7
TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25
MAKE_TRACKS := $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# power grid: pitch of the banks' own M6 and M7 straps (um)
BANK_STRAP_PITCH := 5.4

# placement and routing; the cells left out are the synthesis's list, less the
# scan flops and clock gates that the layout needs
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQNx1_* DFFLQ* DHLx* DLLx* SDFL*
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M4-M7
PLACE_DENSITY := 0.55
SCAN_CHAINS := 8

LAYOUT_ENV = PLATFORM_TCL=$(dir $(PLATFORM_MANIFEST))platform.tcl SYNTH_NETLIST=$(SYNTH_NETLIST) \
	DESIGN_NAME=$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) LAYOUT_DIR=$(LAYOUT_DIR) \
	CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_MARGIN=$(CORE_MARGIN) SRAM_MASTER=$(SRAM_MASTER) \
	MACRO_CHANNEL=$(MACRO_CHANNEL) MACRO_HALO_X=$(MACRO_HALO_X) MACRO_HALO_Y=$(MACRO_HALO_Y) \
	EGRESS_BAND=$(EGRESS_BAND) PIN_LAYERS='$(PIN_LAYERS)' \
	TAP_CELL_NAME=$(TAP_CELL_NAME) TAP_DISTANCE=$(TAP_DISTANCE) MAKE_TRACKS=$(MAKE_TRACKS) \
	SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) PLACE_DENSITY=$(PLACE_DENSITY) \
	SCAN_CHAINS=$(SCAN_CHAINS) DONT_USE_CELLS='$(DONT_USE_CELLS)' BANK_STRAP_PITCH=$(BANK_STRAP_PITCH)

.PHONY: floorplan pdn place picture check-floorplan check-floorplan-selftest FORCE

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.png

# A stage runs again only when the checksum of its inputs, scripts or settings
# changes: each .sum file is rewritten, and so dated anew, only then.
# $(call refresh_sum,files[,settings])
define refresh_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(or $(2),$(LAYOUT_ENV))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_COMMON := flow/layout_procs.tcl tools/layout.mk $(PLATFORM_MANIFEST)

$(LAYOUT_DIR)/1_floorplan.sum: $(SYNTH_NETLIST) $(PLATFORM_MANIFEST) FORCE
	$(call refresh_sum,flow/floorplan.tcl $(LAYOUT_COMMON) $(SYNTH_NETLIST))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sum
	env $(LAYOUT_ENV) $(call run_layout,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/2_pdn.sum: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call refresh_sum,flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_floorplan.odb)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.sum
	env $(LAYOUT_ENV) $(call run_layout,flow/pdn.tcl,$(LAYOUT_DIR)/2_pdn.log,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/3_place.sum: $(LAYOUT_DIR)/2_pdn.odb FORCE
	$(call refresh_sum,flow/place.tcl flow/scan_replace.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON) \
		$(LAYOUT_SDC_FILES) $(LAYOUT_DIR)/2_pdn.odb)

$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v &: $(LAYOUT_DIR)/3_place.sum
	env $(LAYOUT_ENV) $(call run_layout,flow/place.tcl,$(LAYOUT_DIR)/3_place.log,$(PLACE_THREADS))

# picture of the placed design, drawn by KLayout from the DEF
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

picture: $(LAYOUT_DIR)/3_place.png

$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.def flow/picture.py $(PLATFORM_MANIFEST)
	$(KLAYOUT_PYTHON) flow/picture.py --platform $(PLATFORM_MANIFEST) --def $< --png $@ \
		> $(LAYOUT_DIR)/3_place_picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/3_place_picture.log; exit 1; }

# the project's own check of the placed design against the floorplan and scan targets
FLOORPLAN_CHECK = python3 checks/floorplan_check.py \
	--lef $$(sed -n 's/^PLATFORM_\(TECH_LEF\|CELL_LEFS\|MACRO_LEFS\) := //p' $(PLATFORM_MANIFEST))

check-floorplan: $(LAYOUT_DIR)/3_place.def $(SYNTH_NETLIST)
	$(FLOORPLAN_CHECK) --def $(LAYOUT_DIR)/3_place.def --netlist $(SYNTH_NETLIST) --settings flow/layout.mk

# every bad case must fail on the item that it names, an unreadable one must be
# refused, and the reference case must pass
check-floorplan-selftest: $(PLATFORM_MANIFEST)
	@mkdir -p $(LAYOUT_DIR)/selftest
	@for case in tests/cases/floorplan/*/; do \
		expected=$$(cat $$case/expected); \
		log=$(LAYOUT_DIR)/selftest/$$(basename $$case).log; \
		$(FLOORPLAN_CHECK) --def $$case/placed.def --netlist $$case/netlist.v \
			--settings $$(ls $$case/settings.mk 2>/dev/null || echo flow/layout.mk) > $$log 2>&1; \
		status=$$?; \
		if [ "$$expected" = pass ]; then \
			if [ $$status -ne 0 ]; then cat $$log; echo "$$case: should pass"; exit 1; fi; \
		elif [ "$$expected" = unreadable ]; then \
			if [ $$status -ne 2 ] || ! grep -q "^ERROR" $$log; then cat $$log; echo "$$case: should be refused"; exit 1; fi; \
		elif [ $$status -eq 0 ] || ! grep -q "^FAIL $$expected:" $$log; then \
			cat $$log; echo "$$case: should fail on $$expected"; exit 1; \
		fi; \
		echo "$$case: $$(grep -m1 "^FAIL $$expected:\|^floorplan check passed\|^ERROR" $$log)"; \
	done
