# Release 1.3: release 1.2's function with cap values above the pool size
# taken as the pool size, made as a metal-only ECO on release 1.2's routed
# database with its spare cells. Its sources are release 1.2's patched copy
# with the patches in eco/metal/ on top; it is built into build/metal.

METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_DESIGN := eco/metal/design.json
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')
METAL_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["bench"]["files"]))')

# release 1.2's build, which release 1.3 starts from
METAL_BASE := build/lp
METAL_BASE_LAYOUT := $(METAL_BASE)/layout

METAL_BENCH_RUNS := $(filter-out control+every_cap,$(ECO_BENCH_RUNS)) control+every_cap+driver_cap

.PHONY: metal-src metal-bench metal-bench-sim metal-columns metal-counters

# The copy is remade on every call from release 1.2's patched copy, and a
# file is replaced only where its content changed, as for release 1.1.
metal-src:
	$(MAKE) --no-print-directory LP=1 lp-src
	rm -rf $(METAL_SRC).new
	mkdir -p $(METAL_SRC).new
	cp -r $(METAL_BASE)/src/. $(METAL_SRC).new/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC).new < $$patch || exit 1; done
	mkdir -p $(METAL_SRC)
	cd $(METAL_SRC).new && find . -type f | while read file; do \
		cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file) && cp $$file ../src/$$file; }; done
	cd $(METAL_SRC) && find . -type f | while read file; do test -e ../src.new/$$file || rm $$file; done
	rm -rf $(METAL_SRC).new

$(METAL_RTL) $(METAL_TB): metal-src
	@test -f $@

# release 1.3's testbench runs, in two states and in four
METAL_BENCH_VARS = BENCH_DESIGN=$(METAL_DESIGN) BENCH_DIR=$(METAL_DIR)/bench BENCH_RUNS="$(METAL_BENCH_RUNS)"

metal-bench: metal-src
	$(MAKE) --no-print-directory bench $(METAL_BENCH_VARS)

metal-bench-sim: metal-src
	$(MAKE) --no-print-directory bench-sim $(METAL_BENCH_VARS)

metal-columns: metal-src
	$(MAKE) --no-print-directory columns columns-sim BENCH_DESIGN=$(METAL_DESIGN) COLUMNS_DIR=$(METAL_DIR)/columns

metal-counters: metal-src
	$(MAKE) --no-print-directory counters BENCH_DESIGN=$(METAL_DESIGN) COUNTERS_DIR=$(METAL_DIR)/counters

# The patched RTL synthesized as release 1.2's is, but with the configuration
# unit's changed signals kept as nets, so that the mapping can find them; the
# same is done to release 1.2's own RTL as the mapping's guide to the old
# functions. The first is also the resynthesized netlist of the equivalence.
# The mapping takes the change in two steps, so the RTL with the cap clamp
# alone (every patch but the grant register clear) is synthesized so too.
METAL_PLATFORM := $(METAL_BASE)/platform
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_GUIDE_DIR := $(METAL_DIR)/guide
METAL_CLAMP_DIR := $(METAL_DIR)/clamp
METAL_BASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("lp/design.json"))["files"]))')
METAL_CLAMP_SRC := $(METAL_CLAMP_DIR)/src
METAL_CLAMP_SYNTH_DIR := $(METAL_CLAMP_DIR)/synth
METAL_CLAMP_PATCHES := $(filter-out eco/metal/reset_grant.patch,$(METAL_PATCHES))
METAL_CLAMP_RTL := $(patsubst $(METAL_SRC)/%,$(METAL_CLAMP_SRC)/%,$(METAL_RTL))
METAL_KEPT := value value_ok value_capped set_cap set_every_cap
METAL_KEEP = sed -E -i 's/^(\s*)logic(\s+(\[[^]]*\]\s*)?($(subst $(space),|,$(METAL_KEPT)));)/\1(* keep *) logic\2/'
space := $(subst ,, )

.PHONY: metal-synth metal-guide

metal-synth: $(METAL_SYNTH_DIR)/$(DESIGN_TOP).v
metal-guide: $(METAL_GUIDE_DIR)/$(DESIGN_TOP).v

# under LP=1 the platform is this build's own and its rule is flow/frontend.mk's
ifeq ($(LP),)
$(METAL_PLATFORM)/platform.mk:
	$(MAKE) --no-print-directory LP=1 platform
endif

# $(call metal_synthesize,sources folder,out folder)
define metal_synthesize
	rm -rf $(2)
	mkdir -p $(2)/src
	cp -r $(1)/rtl $(2)/src/
	$(METAL_KEEP) $(2)/src/rtl/oqb_config.sv
	test $$(grep -c '(\* keep \*)' $(2)/src/rtl/oqb_config.sv) -ge 4
	$(call synthesize,$(METAL_PLATFORM)/platform.tcl,$(2),$(DESIGN_TOP),$(FUNC_SDC),$(patsubst $(1)/%,$(2)/src/%,$(filter $(1)/rtl/%,$(3))))
	cat $(2)/summary.txt
endef

$(METAL_SYNTH_DIR)/$(DESIGN_TOP).v: $(METAL_PLATFORM)/platform.mk $(METAL_RTL) $(METAL_DESIGN) $(SDC_FILES) $(SYNTH_SCRIPT) eco/metal/metal.mk
	$(call metal_synthesize,$(METAL_SRC),$(METAL_SYNTH_DIR),$(METAL_RTL))

# release 1.2's sources with the cap clamp's patches alone
$(METAL_CLAMP_RTL) &: $(METAL_BASE_RTL) $(METAL_CLAMP_PATCHES)
	rm -rf $(METAL_CLAMP_SRC)
	mkdir -p $(METAL_CLAMP_SRC)
	cp -r $(METAL_BASE)/src/. $(METAL_CLAMP_SRC)/
	for patch in $(METAL_CLAMP_PATCHES); do patch -s -p1 -d $(METAL_CLAMP_SRC) < $$patch || exit 1; done

$(METAL_CLAMP_SYNTH_DIR)/$(DESIGN_TOP).v: $(METAL_PLATFORM)/platform.mk $(METAL_CLAMP_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) eco/metal/metal.mk
	$(call metal_synthesize,$(METAL_CLAMP_SRC),$(METAL_CLAMP_SYNTH_DIR),$(METAL_CLAMP_RTL))

$(METAL_GUIDE_DIR)/$(DESIGN_TOP).v: $(METAL_PLATFORM)/platform.mk $(METAL_BASE_RTL) lp/design.json $(SDC_FILES) $(SYNTH_SCRIPT) eco/metal/metal.mk
	$(call metal_synthesize,$(METAL_BASE)/src,$(METAL_GUIDE_DIR),$(METAL_BASE_RTL))

# The mapping of the change onto release 1.2's spare cells, from its routed
# netlist for the ECO, or from its placed netlist in CI (METAL_MAP_FROM=place),
# where it checks the logic of the edit alone.
METAL_MAP_FROM ?= final
METAL_MAP_DIR := $(METAL_DIR)/map_$(METAL_MAP_FROM)
METAL_MAP_NETLIST := $(METAL_BASE_LAYOUT)/$(if $(filter place,$(METAL_MAP_FROM)),3_place,final).v
METAL_MAP_DEF := $(METAL_BASE_LAYOUT)/$(if $(filter place,$(METAL_MAP_FROM)),3_place,final).def
# The mapping takes the change in two steps. The cap clamp comes first, from
# release 1.2's netlist to the clamp's own RTL: the value bits that the cap
# and reply cap writes read are replaced by the clamped ones for those loads
# alone, so that the range check and every other reader stay on the
# unclamped nets, and the set decisions are left to the search. The grant
# register clear follows, from release 1.2's netlist with the clamp's edit to
# the whole patched RTL, with the clamp's RTL as the guide: there no
# substitution may change an endpoint that the clear leaves alone, since the
# clear's gates share their inputs with other registers of the allocator.
# The clear's spare gates read the synchronizer's second stage, far from the
# allocator, so they read it through spare buffers that stand by its driver.
# The edit written holds both steps.
METAL_REPLACED := u_config.value=u_config.value_capped@register:u_config/cap[+register:u_config/reply_cap[
METAL_MAP_COMMON = python3 eco/metal/map.py --liberty '$(METAL_PLATFORM)/lib/SS/*.lib' \
	--before $(METAL_MAP_NETLIST) --before-registers $(METAL_BASE)/synth/registers.tsv \
	--def $(METAL_MAP_DEF) --hold scan_en=0 test_mode=0
METAL_MAP_CLAMP = $(METAL_MAP_COMMON) \
	--after $(METAL_CLAMP_SYNTH_DIR)/$(DESIGN_TOP).v --after-registers $(METAL_CLAMP_SYNTH_DIR)/registers.tsv \
	--guide $(METAL_GUIDE_DIR)/$(DESIGN_TOP).v --guide-registers $(METAL_GUIDE_DIR)/registers.tsv \
	--replace $(foreach item,$(METAL_REPLACED),'$(item)')
METAL_MAP = $(METAL_MAP_COMMON) --start $(METAL_MAP_DIR)/clamp_edits.tcl --keep-unchanged --relief-at-driver \
	--after $(METAL_SYNTH_DIR)/$(DESIGN_TOP).v --after-registers $(METAL_SYNTH_DIR)/registers.tsv \
	--guide $(METAL_CLAMP_SYNTH_DIR)/$(DESIGN_TOP).v --guide-registers $(METAL_CLAMP_SYNTH_DIR)/registers.tsv

.PHONY: metal-map metal-map-selftest

metal-map: $(METAL_MAP_DIR)/edits.tcl

$(METAL_MAP_DIR)/clamp_edits.tcl: eco/metal/map.py eco/cones.py $(METAL_MAP_NETLIST) $(METAL_MAP_DEF) \
		$(METAL_CLAMP_SYNTH_DIR)/$(DESIGN_TOP).v $(METAL_GUIDE_DIR)/$(DESIGN_TOP).v
	mkdir -p $(METAL_MAP_DIR)
	$(METAL_MAP_CLAMP) --out $(METAL_MAP_DIR)/clamp_map.json --tcl $@.new > $(METAL_MAP_DIR)/clamp_map.log \
		2> $(METAL_MAP_DIR)/clamp_map_time.log || { tail -n 20 $(METAL_MAP_DIR)/clamp_map.log; exit 1; }
	grep -v "^map: substitution" $(METAL_MAP_DIR)/clamp_map.log | tail -n 30
	mv $@.new $@

$(METAL_MAP_DIR)/edits.tcl: $(METAL_MAP_DIR)/clamp_edits.tcl $(METAL_SYNTH_DIR)/$(DESIGN_TOP).v
	$(METAL_MAP) --out $(METAL_MAP_DIR)/map.json --tcl $@.new > $(METAL_MAP_DIR)/map.log 2> $(METAL_MAP_DIR)/map_time.log \
		|| { tail -n 20 $(METAL_MAP_DIR)/map.log; exit 1; }
	grep -v "^map: substitution" $(METAL_MAP_DIR)/map.log | tail -n 30
	mv $@.new $@

# The ECO stage on release 1.2's final database, once its rebuild equals the
# digest: connection edits, the changed nets routed again, extraction. Its
# rules run under LP=1, with release 1.2's settings and platform.
METAL_LAYOUT := $(METAL_DIR)/layout
METAL_EDITS := $(METAL_DIR)/map_final/edits.tcl

.PHONY: metal-layout metal-timing metal-gds

metal-layout:
	$(MAKE) --no-print-directory LP=1 metal-base-check
	$(MAKE) --no-print-directory metal-map
	$(MAKE) --no-print-directory LP=1 $(METAL_LAYOUT)/final.odb

metal-timing: metal-layout
	$(MAKE) --no-print-directory LP=1 $(METAL_LAYOUT)/timing_func.rpt $(METAL_LAYOUT)/timing_shift.rpt

metal-gds: metal-layout
	$(MAKE) --no-print-directory LP=1 $(METAL_LAYOUT)/final.gds $(METAL_LAYOUT)/final.png

ifneq ($(LP),)
METAL_ENV = $(BACKEND_ENV) METAL_START=$(LAYOUT_DIR)/7_eco.odb METAL_EDITS=$(METAL_EDITS) METAL_DIR=$(METAL_LAYOUT) \
	SDC_FILE=constraints/func.sdc

$(METAL_LAYOUT)/final.sum: $(LAYOUT_DIR)/7_eco.odb $(METAL_EDITS) FORCE
	$(call refresh_sum,eco/metal/metal_eco.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/7_eco.odb $(METAL_EDITS),$(METAL_ENV))

$(METAL_LAYOUT)/final.odb $(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/final.v $(METAL_LAYOUT)/final.spef \
		$(METAL_LAYOUT)/touched_nets.txt &: $(METAL_LAYOUT)/final.sum
	env $(METAL_ENV) $(call run_layout,eco/metal/metal_eco.tcl,$(METAL_LAYOUT)/metal_eco.log,$(ROUTE_THREADS))
	grep "^metal eco:" $(METAL_LAYOUT)/metal_eco.log

$(METAL_LAYOUT)/timing_%.rpt: $(METAL_LAYOUT)/final.odb eco/metal/metal_timing.tcl constraints/%.sdc
	env $(METAL_ENV) SDC_FILE=constraints/$*.sdc \
		$(call run_layout,eco/metal/metal_timing.tcl,$(METAL_LAYOUT)/timing_$*.log,$(LAYOUT_THREADS))
	head -n 8 $@

$(METAL_LAYOUT)/final.gds: $(METAL_LAYOUT)/final.def flow/gds.py $(PLATFORM_MANIFEST)
	$(KLAYOUT_PYTHON) flow/gds.py --platform $(PLATFORM_MANIFEST) --def $< --gds $@ \
		> $(METAL_LAYOUT)/final_gds.log 2>&1 || { tail -n 20 $(METAL_LAYOUT)/final_gds.log; exit 1; }

$(METAL_LAYOUT)/final.png: $(METAL_LAYOUT)/final.def flow/picture.py $(PLATFORM_MANIFEST)
	$(KLAYOUT_PYTHON) flow/picture.py --platform $(PLATFORM_MANIFEST) --def $< --png $@ \
		> $(METAL_LAYOUT)/final_picture.log 2>&1 || { tail -n 20 $(METAL_LAYOUT)/final_picture.log; exit 1; }
endif

include eco/metal/handoff.mk
include eco/metal/base.mk
include eco/metal/proof.mk

# CI's check of the edit's logic: the mapping on release 1.2's placed
# database, its edits applied there, the edited netlist proved equal to
# release 1.3's RTL and its constraints and taps run early. The placed
# netlist has none of the routed database's buffers, tree and hold cells, so
# the loads and timing of the edit come from the routed ECO alone.
METAL_PLACED := $(METAL_DIR)/place

.PHONY: metal-place-edit metal-equivalence metal-early

metal-place-edit:
	$(MAKE) --no-print-directory LP=1 place
	$(MAKE) --no-print-directory metal-map METAL_MAP_FROM=place
	$(MAKE) --no-print-directory LP=1 $(METAL_PLACED)/final.v

# the sign-off command's equivalence of the edited placed netlist with the
# resynthesized patched RTL and with that RTL
metal-equivalence: metal-place-edit metal-synth
	signoff run $(METAL_SIGNOFF_CONFIG) -D layout=$(METAL_PLACED) --only equiv,rtl --out $(BUILD)/signoff/metal_placed

metal-early: metal-place-edit
	signoff run $(METAL_SIGNOFF_CONFIG) --early $(METAL_PLACED)/final.def --out $(BUILD)/signoff/metal_early

ifneq ($(LP),)
$(METAL_PLACED)/final.v $(METAL_PLACED)/final.def &: $(LAYOUT_DIR)/3_place.odb $(METAL_DIR)/map_place/edits.tcl \
		eco/metal/metal_place.tcl eco/metal/metal_procs.tcl
	mkdir -p $(METAL_PLACED)
	env $(METAL_ENV) METAL_START=$(LAYOUT_DIR)/3_place.odb METAL_EDITS=$(METAL_DIR)/map_place/edits.tcl METAL_DIR=$(METAL_PLACED) \
		$(call run_layout,eco/metal/metal_place.tcl,$(METAL_PLACED)/metal_place.log,$(LAYOUT_THREADS))
	grep "^metal eco:" $(METAL_PLACED)/metal_place.log
endif

# The mapping's loop refusal: its edit with one spare gate's input moved to
# that gate's own output must be refused, and the edit as written must pass.
METAL_LOOP_CASE := $(METAL_MAP_DIR)/looped_edits.tcl

metal-map-selftest: $(METAL_MAP_DIR)/edits.tcl
	python3 -c 'import re, sys; lines = open(sys.argv[1]).read().splitlines(); \
		outputs = [re.findall(r"\{([^}]*)\}", line) + [line.split()[2]] for line in lines if line.startswith("metal_connect") and line.split()[2] == "Y"]; \
		instance, net = outputs[0][0], outputs[0][1]; \
		inputs = [index for index, line in enumerate(lines) if line.startswith("metal_connect {" + instance + "} ") and line.split()[2] != "Y"]; \
		index = inputs[0]; pin = lines[index].split()[2]; \
		lines[index] = "metal_connect {" + instance + "} " + pin + " {" + net + "}"; \
		open(sys.argv[2], "w").write("\n".join(lines) + "\n"); print("looped edit:", lines[index])' $< $(METAL_LOOP_CASE)
	$(METAL_MAP) --check $< --out $(METAL_MAP_DIR)/check.json --tcl /dev/null > $(METAL_MAP_DIR)/check.log 2>&1 \
		|| { tail -n 5 $(METAL_MAP_DIR)/check.log; echo "the written edit failed its check"; exit 1; }
	tail -n 1 $(METAL_MAP_DIR)/check.log
	if $(METAL_MAP) --check $(METAL_LOOP_CASE) --out $(METAL_MAP_DIR)/check_loop.json --tcl /dev/null \
		> $(METAL_MAP_DIR)/check_loop.log 2>&1; then echo "a looped edit passed the mapping's check"; exit 1; fi
	grep "refused: an edit's output reaches its own inputs" $(METAL_MAP_DIR)/check_loop.log
	@echo "mapping check: passes on the written edit and refuses a looped one"

# CI maps on the placed database
.PHONY: metal-map-selftest-placed
metal-map-selftest-placed: metal-place-edit
	$(MAKE) --no-print-directory metal-map-selftest METAL_MAP_FROM=place

# Release 1.3's own checks beside the sign-off command: its base against the
# digest, the GDS XOR against release 1.2's, its scan chains and reset on the
# ECO netlist, and the one-sided read-back of its built and committed views.
METAL_OWN_CHECKS := metal-base-check metal-xor metal-check-scan metal-check-reset-x metal-handoff-readback \
	metal-handoff-readback-committed

.PHONY: metal-own-checks metal-check-scan metal-check-reset-x signoff-metal

metal-check-scan:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(METAL_LAYOUT)/final.v CHECKS_DIR=$(METAL_DIR)/checks

metal-check-reset-x:
	$(MAKE) --no-print-directory check-reset-x CHECK_RTL_FILES='$(METAL_RTL)' CHECKS_DIR=$(METAL_DIR)/checks \
		RESET_X_NETLISTS='$(METAL_SYNTH_DIR)/$(DESIGN_TOP).v $(METAL_LAYOUT)/final.v'

metal-own-checks:
	@failed=0; \
	for step in $(METAL_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "own check failed: $$step"; }; \
	done; \
	test $$failed -eq 0

# release 1.3 alone: its ECO, views and synthesis, its sign-off run and its
# own checks (SIGNOFF_ARGS=--record renews the record)
signoff-metal:
	$(MAKE) --no-print-directory metal-gds metal-timing metal-handoff metal-synth
	@status=0; \
	signoff run $(METAL_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	exit $$status
