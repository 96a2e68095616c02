BUILD := build
SIGNOFF_CONFIG := signoff/oqb.toml
ECO_SIGNOFF_CONFIG := signoff/oqb_eco.toml
LP_SIGNOFF_CONFIG := signoff/oqb_lp.toml
METAL_SIGNOFF_CONFIG := signoff/oqb_metal.toml

# the installed flow, which holds the kit
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci ci-signoff early model-test check-vt-placed check-scan-placed signoff signoff-grade signoff-lp own-checks \
	readme-picture
.DELETE_ON_ERROR:

all: gds

# make GRADE=1ghz TARGET builds the 1 GHz grade (release 2.0) into build/1ghz
GRADE ?=
ifneq ($(GRADE),)
ifneq ($(GRADE),1ghz)
$(error GRADE is 1ghz or empty, not $(GRADE))
endif
include grade/grade.mk
endif

# make LP=1 TARGET builds release 1.2, the power revision, into build/lp
LP ?=
ifneq ($(LP),)
ifneq ($(GRADE),)
$(error GRADE and LP name two releases)
endif
include lp/lp.mk
endif

include tools/tools.mk
include flow/frontend.mk
include flow/layout.mk
include flow/backend.mk
include flow/handoff.mk
include tb/bench.mk
include tb/columns.mk
include tb/counters.mk
include model/model.mk
include eco/eco.mk
include eco/metal/metal.mk
include checks/own.mk
include checks/checks.mk
include checks/power.mk
include checks/spare.mk
include checks/mutant_104.mk
include flow/stage_inputs.mk
ifneq ($(GRADE),)
include grade/stages.mk
endif
ifneq ($(LP),)
include lp/stages.mk
endif

# reference model, of releases 1.0, 1.1 and 1.3
model-test: eco-src metal-src
	python3 -m pytest -q model
	python3 -m pytest -q $(ECO_SRC)/model
	python3 -m pytest -q $(METAL_SRC)/model

# Sign-off subsets that need only the sources and the variant platform.
# Coverage and mutants run on release 1.3, whose RTL is the one that changes.
ci-signoff: $(PLATFORM_MANIFEST) eco-src metal-src
	$(MAKE) --no-print-directory LP=1 lp-src platform
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_eco || status=1; \
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_lp || status=1; \
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_metal \
		|| status=1; \
	exit $$status

# constraints and taps on the placed design
early: $(LAYOUT_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/3_place.def --out $(BUILD)/signoff/early

check-vt-placed: $(LAYOUT_DIR)/3_place.def
	$(MAKE) --no-print-directory check-vt VT_DEF=$(LAYOUT_DIR)/3_place.def

check-scan-placed: $(LAYOUT_DIR)/3_place.v
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(LAYOUT_DIR)/3_place.v

# any target for the 1 GHz grade: make grade-TARGET is make GRADE=1ghz TARGET
grade-%:
	$(MAKE) --no-print-directory GRADE=1ghz $*

# and for release 1.2: make lp-TARGET is make LP=1 TARGET
lp-%:
	$(MAKE) --no-print-directory LP=1 $*

# Every landing: sources and benches of releases 1.0 to 1.3, the stage inputs
# of releases 1.0, 1.1, 2.0 and 1.2 held to their record, and release 1.2's
# flow through placement with its equivalence and own checks. Release 1.3 adds
# its proof against release 1.2's RTL, the mapping of its edit on release
# 1.2's placed database, the edited netlist's equivalence with its RTL and the
# early sign-off on that database, which also covers release 1.2's placement;
# this checks the logic of the edit alone. The grade's and release 1.0's
# placement, equivalence and early sign-off are left to make signoff: their
# stage inputs cannot change unseen.
CI_STEPS := model-test columns columns-sim counters ci-signoff check-stage-inputs check-stage-inputs-selftest \
	lp-place lp-check-floorplan check-floorplan-selftest lp-check-vt-placed check-vt-selftest \
	lp-equivalence lp-rtl-equivalence lp-check-scan-placed lp-check-scan-selftest lp-check-reset-x \
	lp-check-reset-x-selftest lp-check-spare-placed check-spare-selftest \
	metal-rtl-proof metal-rtl-proof-selftest mutant-104-proof-selftest metal-equivalence metal-map-selftest-placed \
	metal-early

ci:
	@passed=0; failed=0; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
		echo "== $$step"; start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci step failed: $$step"; fi; \
		echo "== $$step took $$(($$(date +%s) - start)) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed in $$(($$(date +%s) - begin)) s"; \
	test $$failed -eq 0

# the routed layout's own checks, beside the sign-off command; release 1.2
# adds its spare cells
OWN_CHECKS := check-floorplan check-vt check-scan check-reset-x $(if $(LP),check-spare)

own-checks: final
	@failed=0; \
	for step in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "own check failed: $$step"; }; \
	done; \
	test $$failed -eq 0

# whole sign-off of the routed layout, with the hand-off views that it
# compares with the committed ones (SIGNOFF_ARGS=--record renews the record)
SIGNOFF_ARGS ?=

# Release 1.0 first, then the ECO of release 1.1 on its database, then the
# 1 GHz grade (release 2.0), the power revision (release 1.2) and its
# metal-only fix (release 1.3); one sign-off run at a time, because two
# together exceed the machine's memory.
signoff: gds handoff $(SYNTH_DIR)/$(DESIGN_TOP).v eco-gds eco-handoff $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-grade || status=1; \
	$(MAKE) --no-print-directory signoff-lp || status=1; \
	$(MAKE) --no-print-directory signoff-metal || status=1; \
	exit $$status

# the 1 GHz grade alone: its layout, views and synthesis, its sign-off run and
# its own checks
GRADE_SIGNOFF_CONFIG := signoff/oqb_1ghz.toml

signoff-grade:
	$(MAKE) --no-print-directory GRADE=1ghz gds handoff synth
	@status=0; \
	signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory GRADE=1ghz own-checks || status=1; \
	exit $$status

# release 1.2 alone: its layout, views and synthesis, its sign-off run and its
# own checks, the spare cells' among them

signoff-lp:
	$(MAKE) --no-print-directory LP=1 gds handoff synth
	@status=0; \
	signoff run $(LP_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory LP=1 own-checks || status=1; \
	exit $$status

# the README's pictures of the four releases, drawn from the routed layouts
readme-picture: $(LAYOUT_DIR)/final.png $(ECO_LAYOUT)/final.png
	$(MAKE) --no-print-directory GRADE=1ghz final
	mkdir -p doc/images
	cp $(LAYOUT_DIR)/final.png doc/images/layout.png
	cp $(ECO_LAYOUT)/final.png doc/images/layout_1_1.png
	cp build/1ghz/layout/final.png doc/images/layout_2_0.png
	$(MAKE) --no-print-directory LP=1 final
	cp build/lp/layout/final.png doc/images/layout_1_2.png
