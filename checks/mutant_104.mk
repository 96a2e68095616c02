# Mutant 104 of the sign-off's draw on release 1.2 and 1.3: row 11's
# expect_beats, bit 3, stuck at 1 at the register output. It is proved equal
# to release 1.3's row capture wherever the crossbar and the queues read it.
MUTANT_104_DIR := $(METAL_DIR)/mutant_104
MUTANT_104_CASE := tests/cases/mutant_104
MUTANT_104_SOURCE := $(METAL_SRC)/rtl/oqb_row_capture.sv
MUTANT_104_ROW := 11

# $(call mutant_104_mutate,bit)
define mutant_104_mutate
	rm -rf $(MUTANT_104_DIR)/bit$(1)
	mkdir -p $(MUTANT_104_DIR)/bit$(1)
	python3 $(MUTANT_104_CASE)/stuck_output.py --row $(MUTANT_104_ROW) --bit $(1) $(MUTANT_104_SOURCE) \
		$(MUTANT_104_DIR)/bit$(1)/oqb_row_capture_mutant.sv
endef

# $(call mutant_104_run,bit,task) runs in the background and leaves the exit status in a file
mutant_104_run = (RTL_DIR=$(METAL_SRC)/rtl MUTANT_DIR=$(MUTANT_104_DIR)/bit$(1) \
	sby -f -d $(MUTANT_104_DIR)/bit$(1)/$(2) $(MUTANT_104_CASE)/mutant_104.sby $(2) \
	> $(MUTANT_104_DIR)/bit$(1)/$(2).log 2>&1; echo $$? > $(MUTANT_104_DIR)/bit$(1)/$(2).exit) &

# $(call mutant_104_summary,bit,task)
mutant_104_summary = status=$$(cat $(MUTANT_104_DIR)/bit$(1)/$(2).exit 2>/dev/null || echo none); \
	grep -E 'summary: +(successful|reached|failed assertion|unreached)|DONE' $(MUTANT_104_DIR)/bit$(1)/$(2).log \
	| sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	echo "bit $(1) $(2): $$(cat $(MUTANT_104_DIR)/bit$(1)/$(2)/status 2>/dev/null || echo no status)"

# $(call mutant_104_expect_pass,bit,task)
mutant_104_expect_pass = $(call mutant_104_summary,$(1),$(2)); \
	if [ "$$status" != 0 ] || ! grep -q '^PASS' $(MUTANT_104_DIR)/bit$(1)/$(2)/status; then \
		tail -n 20 $(MUTANT_104_DIR)/bit$(1)/$(2).log; echo "FAIL mutant 104: $(2) of bit $(1) did not pass"; exit 1; fi

# $(call mutant_104_expect_fail,bit,task,assertions)
mutant_104_expect_fail = $(call mutant_104_summary,$(1),$(2)); \
	if [ "$$status" != 2 ] || ! grep -q '^FAIL' $(MUTANT_104_DIR)/bit$(1)/$(2)/status \
		|| ! grep -q -E 'failed assertion miter\.($(3))' $(MUTANT_104_DIR)/bit$(1)/$(2).log; then \
		tail -n 20 $(MUTANT_104_DIR)/bit$(1)/$(2).log; echo "FAIL mutant 104 selftest: $(2) of bit $(1) did not fail"; exit 1; fi

.PHONY: mutant-104-proof mutant-104-proof-selftest

# k-induction of the outputs, and covers of the cases that they compare
mutant-104-proof: metal-src
	$(call mutant_104_mutate,3)
	@$(call mutant_104_run,3,prove) $(call mutant_104_run,3,cover) wait
	@$(call mutant_104_expect_pass,3,prove)
	@$(call mutant_104_expect_pass,3,cover)
	@echo "PASS mutant 104: equal to the row capture at every cycle that is read"

# Bit 2 stuck at 1 shifts the beat index, so the proof must fail on it, and
# the bounded run without the internal relations must fail at an output. The
# mutation must refuse a source without the register.
mutant-104-proof-selftest: mutant-104-proof
	$(call mutant_104_mutate,2)
	@$(call mutant_104_run,2,prove) $(call mutant_104_run,2,observe) wait
	@$(call mutant_104_expect_fail,2,prove,.*)
	@$(call mutant_104_expect_fail,2,observe,write_window|link_stage)
	@if python3 $(MUTANT_104_CASE)/stuck_output.py --row $(MUTANT_104_ROW) --bit 3 $(METAL_SRC)/rtl/oqb_pkg.sv \
		$(MUTANT_104_DIR)/bit2/refused.sv 2> $(MUTANT_104_DIR)/bit2/refused.log; then \
		echo "FAIL mutant 104 selftest: the mutation took a source without the register"; exit 1; fi
	@echo "mutation refused: $$(cat $(MUTANT_104_DIR)/bit2/refused.log)"
	@echo "PASS mutant 104 selftest: bit 2 fails, bit 3 passes"
