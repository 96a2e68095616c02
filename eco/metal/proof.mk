# Release 1.3's RTL against release 1.2's with release 1.3's grant register
# clear (eco/metal/reset_grant.patch) applied to it, every register and
# output, under the one assumption that no command of opcode 1 or 3 carries a
# value above the pool size P. Both releases' configuration units are renamed and put
# behind the same wrapper, which hands such a command on with the value P and
# every other command as it is. The wrapped designs are then equal exactly
# when the releases agree on every command that keeps to the assumption, with
# any equivalence checker. The command reaches the unit's ports from the
# egress read registers and is decoded in the same cycle, so the wrapper is
# placed at those ports.
METAL_PROOF_DIR := $(METAL_DIR)/proof
METAL_PROOF_WRAPPER := eco/metal/rtl_proof.sv
METAL_PROOF_FAULT := tests/cases/metal_proof/read_counters_status.patch
METAL_PROOF_CLEAR := eco/metal/reset_grant.patch

# $(call metal_proof_copy,sources,copy)
metal_proof_copy = rm -rf $(2) && mkdir -p $(2) && cp -r $(1)/rtl $(2)/ \
	&& sed -i 's/^module oqb_config\b/module oqb_config_core/' $(2)/rtl/oqb_config.sv \
	&& grep -q '^module oqb_config_core\b' $(2)/rtl/oqb_config.sv

# $(call metal_proof_base,copy): release 1.2's copy with the grant register clear
metal_proof_base = $(call metal_proof_copy,$(METAL_BASE)/src,$(1)) && patch -s -p1 -d $(1) < $(METAL_PROOF_CLEAR)

# $(call metal_proof_files,copy)
metal_proof_files = $(patsubst $(METAL_SRC)/%,$(1)/%,$(METAL_RTL)) $(METAL_PROOF_WRAPPER)

# $(call metal_proof_run,work folder,earlier sources,later sources)
metal_proof_run = $(call compare_rtl,$(METAL_PLATFORM)/platform.mk,$(1),$(2),$(3),$(EQUIV_CLOCKS),$(EQUIV_HELD),,)

.PHONY: metal-rtl-proof metal-rtl-proof-selftest

metal-rtl-proof: metal-src $(METAL_PLATFORM)/platform.mk
	$(call metal_proof_base,$(METAL_PROOF_DIR)/before)
	$(call metal_proof_copy,$(METAL_SRC),$(METAL_PROOF_DIR)/after)
	$(call metal_proof_run,$(METAL_PROOF_DIR)/run,$(call metal_proof_files,$(METAL_PROOF_DIR)/before),$(call metal_proof_files,$(METAL_PROOF_DIR)/after))

# A case passes on a difference at one of the registers that it names,
# because the comparison also exits with 1 when it stops on an input that it
# cannot read. Opcode 2's status is bit 29 of the FIFO entries.
METAL_PROOF_STATUS := u_egress\.g_entry\[[0-9]*\]\.entry_q\[29\]
METAL_PROOF_CAPS := $(METAL_PROOF_STATUS)\|u_config\.cap\[\|u_config\.reply_cap\[

# $(call metal_proof_differs,log,registers,case)
metal_proof_differs = status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '$(2)' $(1); then \
		tail -n 20 $(1); echo "FAIL $(3): status $$status, no difference at its registers"; exit 1; fi; \
	echo "$(3): the proof fails, as it must ($$(grep -o -m1 '$(2)' $(1)))"

# The proof must fail on a change to opcode 2's status, on release 1.3
# without the assumption, where values above P differ from release 1.2, and
# against release 1.2 without the grant register clear, at that register.
METAL_PROOF_SELFTEST := $(METAL_PROOF_DIR)/selftest
METAL_PROOF_GRANT := u_alloc\.\(row_gnt\|gnt_sel\|gnt_valid\|gnt_bank_sel\)

metal-rtl-proof-selftest: metal-src $(METAL_PLATFORM)/platform.mk
	$(call metal_proof_base,$(METAL_PROOF_SELFTEST)/before)
	$(call metal_proof_copy,$(METAL_SRC),$(METAL_PROOF_SELFTEST)/fault)
	patch -s -p1 -d $(METAL_PROOF_SELFTEST)/fault < $(METAL_PROOF_FAULT)
	@$(call metal_proof_run,$(METAL_PROOF_SELFTEST)/fault_run,$(call metal_proof_files,$(METAL_PROOF_SELFTEST)/before),$(call metal_proof_files,$(METAL_PROOF_SELFTEST)/fault)) \
		> $(METAL_PROOF_SELFTEST)/fault.log 2>&1; \
		$(call metal_proof_differs,$(METAL_PROOF_SELFTEST)/fault.log,$(METAL_PROOF_STATUS),opcode 2 with status 2 for value 0)
	rm -rf $(METAL_PROOF_SELFTEST)/before_plain && mkdir -p $(METAL_PROOF_SELFTEST)/before_plain \
		&& cp -r $(METAL_BASE)/src/rtl $(METAL_PROOF_SELFTEST)/before_plain/ \
		&& patch -s -p1 -d $(METAL_PROOF_SELFTEST)/before_plain < $(METAL_PROOF_CLEAR)
	@$(call metal_proof_run,$(METAL_PROOF_SELFTEST)/plain_run,$(patsubst $(METAL_SRC)/%,$(METAL_PROOF_SELFTEST)/before_plain/%,$(METAL_RTL)),$(METAL_RTL)) \
		> $(METAL_PROOF_SELFTEST)/plain.log 2>&1; \
		$(call metal_proof_differs,$(METAL_PROOF_SELFTEST)/plain.log,$(METAL_PROOF_CAPS),release 1.3 without the assumption)
	$(call metal_proof_copy,$(METAL_BASE)/src,$(METAL_PROOF_SELFTEST)/before_unclear)
	$(call metal_proof_copy,$(METAL_SRC),$(METAL_PROOF_SELFTEST)/after)
	@$(call metal_proof_run,$(METAL_PROOF_SELFTEST)/clear_run,$(call metal_proof_files,$(METAL_PROOF_SELFTEST)/before_unclear),$(call metal_proof_files,$(METAL_PROOF_SELFTEST)/after)) \
		> $(METAL_PROOF_SELFTEST)/clear.log 2>&1; \
		$(call metal_proof_differs,$(METAL_PROOF_SELFTEST)/clear.log,$(METAL_PROOF_GRANT),release 1.2 without the grant register clear)
