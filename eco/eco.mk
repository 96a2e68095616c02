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
	cd $(ECO_DIR)/src.new && find . -type f | while read file; do \
		cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file) && cp $$file ../src/$$file; }; done
	cd $(ECO_SRC) && find . -type f | while read file; do test -e ../src.new/$$file || rm $$file; done
	rm -rf $(ECO_DIR)/src.new

$(ECO_RTL): eco-src
	@test -f $@

eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

$(ECO_SYNTH_DIR)/$(DESIGN_TOP).v: $(PLATFORM_MANIFEST) $(ECO_RTL) $(ECO_DESIGN) $(SDC_FILES) $(SYNTH_SCRIPT)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(BUILD)/platform/platform.tcl,$(ECO_SYNTH_DIR),$(DESIGN_TOP),$(FUNC_SDC),$(ECO_RTL))
	cat $(ECO_SYNTH_DIR)/summary.txt

# changed registers and their cones, from release 1.0's routed netlist and the
# resynthesized patched RTL
ECO_CONES := $(ECO_DIR)/cones
ECO_LAYOUT := $(ECO_DIR)/layout

.PHONY: eco-cones eco-layout

eco-cones: $(ECO_CONES)/cones.tcl

$(ECO_CONES)/cones.tcl: eco/cones.py $(LAYOUT_DIR)/final.v $(SYNTH_DIR)/$(DESIGN_TOP).v $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
	mkdir -p $(ECO_CONES)
	python3 eco/cones.py --liberty '$(BUILD)/platform/lib/SS/*.lib' \
		--before $(LAYOUT_DIR)/final.v --before-registers $(SYNTH_DIR)/registers.tsv \
		--after $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v --after-registers $(ECO_SYNTH_DIR)/registers.tsv \
		--hold scan_en=0 test_mode=0 --forbid 'u_egress/g_bank*.data_q*' \
		--out $(ECO_CONES)/cones.json --tcl $@.new \
		| tee $(ECO_CONES)/cones.log
	mv $@.new $@

# The ECO's layout stage: the cones inserted into release 1.0's final database,
# placed beside their loads, routed and repaired, in function mode.
ECO_ENV = $(BACKEND_ENV) LAYOUT_DIR=$(ECO_LAYOUT) SDC_FILE=constraints/func.sdc \
	ECO_START=$(LAYOUT_DIR)/7_eco.odb ECO_CONES=$(ECO_CONES)/cones.tcl ECO_OUTPUT=$(ECO_LAYOUT)/7_eco.odb

eco-layout: $(ECO_LAYOUT)/final.def

$(ECO_LAYOUT)/7_eco.sum: $(LAYOUT_DIR)/7_eco.odb $(ECO_CONES)/cones.tcl FORCE
	$(call refresh_sum,eco/function_eco.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/7_eco.odb $(ECO_CONES)/cones.tcl,$(ECO_ENV))

$(ECO_LAYOUT)/7_eco.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v &: $(ECO_LAYOUT)/7_eco.sum
	env $(ECO_ENV) $(call run_layout,eco/function_eco.tcl,$(ECO_LAYOUT)/7_eco.log,$(ROUTE_THREADS))

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/gds.py $(PLATFORM_MANIFEST)
	$(KLAYOUT_PYTHON) flow/gds.py --platform $(PLATFORM_MANIFEST) --def $< --gds $@ \
		> $(ECO_LAYOUT)/final_gds.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/final_gds.log; exit 1; }

$(ECO_LAYOUT)/final.png: $(ECO_LAYOUT)/final.def flow/picture.py $(PLATFORM_MANIFEST)
	$(KLAYOUT_PYTHON) flow/picture.py --platform $(PLATFORM_MANIFEST) --def $< --png $@ \
		> $(ECO_LAYOUT)/final_picture.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/final_picture.log; exit 1; }

.PHONY: eco-gds eco-own-checks

eco-gds: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.png

# the own checks on the ECO's layout, the floorplan's on its final placement
eco-own-checks: $(ECO_LAYOUT)/final.def $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
	@failed=0; \
	$(FLOORPLAN_CHECK) --def $(ECO_LAYOUT)/final.def --netlist $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v --settings flow/layout.mk \
		|| { failed=$$((failed + 1)); echo "own check failed on the ECO: floorplan"; }; \
	$(MAKE) --no-print-directory check-vt VT_DEF=$(ECO_LAYOUT)/final.def \
		|| { failed=$$((failed + 1)); echo "own check failed on the ECO: vt"; }; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_LAYOUT)/final.v CHECKS_DIR=$(ECO_DIR)/checks \
		|| { failed=$$((failed + 1)); echo "own check failed on the ECO: scan"; }; \
	$(MAKE) --no-print-directory check-reset-x CHECK_RTL_FILES='$(ECO_RTL)' CHECKS_DIR=$(ECO_DIR)/checks \
		RESET_X_NETLISTS='$(ECO_SYNTH_DIR)/$(DESIGN_TOP).v $(ECO_LAYOUT)/final.v' \
		|| { failed=$$((failed + 1)); echo "own check failed on the ECO: reset_x"; }; \
	test $$failed -eq 0

# the frozen table of the ECO's sign-off configuration, from the cells it removed
.PHONY: eco-frozen-table
eco-frozen-table: $(ECO_LAYOUT)/final.def
	python3 eco/frozen_table.py --removed $(ECO_LAYOUT)/eco_removed.txt --out signoff/eco_frozen.toml

# Hand-off views of release 1.1, written from the ECO database by the same
# rules. All are committed in eco/views; the LEF and pin order must equal
# release 1.0's, which the sign-off configuration checks.
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_HANDOFF_VARS := HANDOFF_LAYOUT_DIR=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_COMMITTED_DIR=eco/views

.PHONY: eco-handoff eco-handoff-views eco-handoff-readback eco-handoff-readback-committed handoff-readback-all

eco-handoff: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

eco-handoff-views: eco-handoff
	$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF_VARS)

eco-handoff-readback:
	$(MAKE) --no-print-directory handoff-readback $(ECO_HANDOFF_VARS)

eco-handoff-readback-committed:
	$(MAKE) --no-print-directory handoff-readback-committed $(ECO_HANDOFF_VARS)

# both releases' built and committed views read back
handoff-readback-all:
	@status=0; \
	for target in handoff-readback handoff-readback-committed eco-handoff-readback eco-handoff-readback-committed; do \
		$(MAKE) --no-print-directory $$target || { status=1; echo "read-back failed: $$target"; }; \
	done; \
	exit $$status
