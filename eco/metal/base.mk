# Release 1.3 is drawn on release 1.2's base masks, which are already made, so
# its start is held to a committed digest of release 1.2 as signed off and
# never to a rebuild alone.

METAL_BASE_DIGEST := eco/metal/base_digest.txt
METAL_BASE_WORK := $(METAL_DIR)/base
METAL_BASE_CASES := $(METAL_BASE_WORK)/cases
METAL_LAYER_PROPERTIES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
METAL_DIGEST = $(KLAYOUT_PYTHON) eco/metal/digest.py --layers $(METAL_LAYER_PROPERTIES)
METAL_XOR = $(KLAYOUT_PYTHON) eco/metal/gds_xor.py --layers $(METAL_LAYER_PROPERTIES)
METAL_XOR_GDS ?= $(METAL_DIR)/layout/final.gds

.PHONY: metal-base-digest metal-base-check metal-base-check-selftest metal-xor metal-xor-selftest

# Written once, from the release run's own build folder and never from a
# rebuild: make metal-base-digest METAL_DIGEST_FROM=DIR, with DIR holding
# release 1.2's signed-off final.gds and final.def.
metal-base-digest:
	$(if $(METAL_DIGEST_FROM),,$(error METAL_DIGEST_FROM names the signed-off layout folder of release 1.2))
	$(METAL_DIGEST) write --gds $(METAL_DIGEST_FROM)/final.gds --def $(METAL_DIGEST_FROM)/final.def \
		--generated-by "make metal-base-digest METAL_DIGEST_FROM=$(METAL_DIGEST_FROM)" --out $(METAL_BASE_DIGEST)

# The log is kept only when the check passes, so a failed or changed base is
# checked again on the next call.
metal-base-check: $(METAL_BASE_WORK)/base_check.log
	@tail -n 1 $<

$(METAL_BASE_WORK)/base_check.log: $(METAL_BASE_LAYOUT)/final.gds $(METAL_BASE_LAYOUT)/final.def $(METAL_BASE_DIGEST) \
		eco/metal/digest.py
	@mkdir -p $(@D)
	@$(METAL_DIGEST) check --gds $(METAL_BASE_LAYOUT)/final.gds --def $(METAL_BASE_LAYOUT)/final.def \
		--digest $(METAL_BASE_DIGEST) > $@.new 2>&1 || { cat $@.new; mv $@.new $(@D)/base_check_failed.log; exit 1; }
	@mv $@.new $@

# copies of release 1.2's layout with small edits
$(METAL_BASE_CASES)/%/edit.txt: tests/cases/metal_base/make_cases.py $(METAL_BASE_LAYOUT)/final.gds $(METAL_BASE_LAYOUT)/final.def
	@rm -rf $(@D)
	$(KLAYOUT_PYTHON) tests/cases/metal_base/make_cases.py --gds $(METAL_BASE_LAYOUT)/final.gds \
		--def $(METAL_BASE_LAYOUT)/final.def --case $* --out $(@D)

# one standard cell moved by one site must fail, naming its row and layers
metal-base-check-selftest: metal-base-check $(METAL_BASE_CASES)/moved_cell/edit.txt
	@case=$(METAL_BASE_CASES)/moved_cell; log=$(METAL_BASE_WORK)/selftest_moved_cell.log; \
	$(METAL_DIGEST) check --gds $$case/final.gds --def $$case/final.def --digest $(METAL_BASE_DIGEST) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ]; then cat $$log; echo "a base with one cell moved gave status $$status, not 1"; exit 1; fi; \
	row=$$(head -n 1 $$case/edit.txt); \
	grep "^FAIL $$row (" $$log || { cat $$log; echo "the base check did not name $$row"; exit 1; }; \
	for layer in $$(sed -n 's/.*changing layers //p' $$case/edit.txt); do \
		grep "^FAIL layer $$layer " $$log || { cat $$log; echo "the base check did not name layer $$layer"; exit 1; }; \
	done; \
	tail -n 1 $$log
	@echo "base check: passes on release 1.2's layout and fails on a base with one cell moved by one site"

metal-xor: $(METAL_XOR_GDS) metal-base-check
	@$(METAL_XOR) --base $(METAL_BASE_LAYOUT)/final.gds --changed $(METAL_XOR_GDS) > $(METAL_BASE_WORK)/xor.log 2>&1; \
	status=$$?; cat $(METAL_BASE_WORK)/xor.log; exit $$status

# A moved M3 wire must pass with M3 named. A moved M8 strap beside a box on a
# layer that the kit does not name, and a base with one cell moved, must fail
# with each layer named.
metal-xor-selftest: $(foreach case,m3_wire m8_unnamed moved_cell,$(METAL_BASE_CASES)/$(case)/edit.txt)
	@log=$(METAL_BASE_WORK)/selftest_xor_m3_wire.log; \
	$(METAL_XOR) --base $(METAL_BASE_LAYOUT)/final.gds --changed $(METAL_BASE_CASES)/m3_wire/final.gds > $$log 2>&1 \
		|| { cat $$log; echo "a moved M3 wire failed the XOR"; exit 1; }; \
	grep "^changed layers: M3$$" $$log || { cat $$log; echo "the XOR did not name M3 alone"; exit 1; }; \
	tail -n 1 $$log
	@log=$(METAL_BASE_WORK)/selftest_xor_m8_unnamed.log; \
	$(METAL_XOR) --base $(METAL_BASE_LAYOUT)/final.gds --changed $(METAL_BASE_CASES)/m8_unnamed/final.gds > $$log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ]; then cat $$log; echo "a moved M8 strap gave status $$status, not 1"; exit 1; fi; \
	grep "^FAIL 80/0 (M8 drawing): " $$log || { cat $$log; echo "the XOR did not name M8"; exit 1; }; \
	grep "^FAIL 255/0 (unnamed): " $$log || { cat $$log; echo "the XOR did not fail on the unnamed layer"; exit 1; }; \
	tail -n 1 $$log
	@case=$(METAL_BASE_CASES)/moved_cell; log=$(METAL_BASE_WORK)/selftest_xor_moved_cell.log; \
	$(METAL_XOR) --base $(METAL_BASE_LAYOUT)/final.gds --changed $$case/final.gds > $$log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ]; then cat $$log; echo "a base with one cell moved gave status $$status, not 1"; exit 1; fi; \
	for layer in $$(sed -n 's/.*changing layers //p' $$case/edit.txt); do \
		grep "^FAIL $$layer (" $$log || { cat $$log; echo "the XOR did not name layer $$layer"; exit 1; }; \
	done; \
	tail -n 1 $$log
	@echo "xor: passes on a moved M3 wire and fails on a moved M8 strap, an unnamed layer and a base with one cell moved"
