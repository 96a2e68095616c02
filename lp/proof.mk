# Release 1.2's RTL against release 1.1's patched RTL, register by register.
# The one stated difference is the clock pin of each bank, which release 1.2
# gates with the bank's own ce_in.
RTL_EQUIV_DIR := $(BUILD)/rtl_equivalence
RTL_EQUIV_BEFORE = $(patsubst $(LP_SRC)/%,$(ECO_SRC)/%,$(RTL_FILES))

.PHONY: rtl-equivalence

rtl-equivalence: lp-src $(PLATFORM_MANIFEST)
	$(call compare_rtl,$(PLATFORM_MANIFEST),$(RTL_EQUIV_DIR),$(RTL_EQUIV_BEFORE),$(RTL_FILES),$(EQUIV_CLOCKS),$(EQUIV_HELD),fakeram_256x64/clk/ce_in,12)
