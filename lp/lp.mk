# Release 1.2, the power revision of the 850 MHz product: release 1.1's
# function with clock gates added by the patches in lp/, in a layout of its
# own, built into build/lp. Every target of the project takes it: make LP=1
# TARGET. This file is read before the rules; lp/stages.mk after them.

override BUILD := build/lp
override SIGNOFF_CONFIG := signoff/oqb_lp.toml

# release 1.1's patched sources with release 1.2's patches on top
LP_DESIGN := lp/design.json
LP_SRC := $(BUILD)/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))
override RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
override CHECK_RTL_FILES := $(RTL_FILES)

# the reset check's self-test drops a reset from release 1.2's own egress unit
RESET_X_SELFTEST_SOURCE := $(LP_SRC)/rtl/oqb_egress.sv

# release 1.1's bench runs on release 1.2's sources, at the product's period
override BENCH_DESIGN := $(LP_DESIGN)
override BENCH_RUNS = $(ECO_BENCH_RUNS)
