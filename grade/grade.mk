# Release 2.0, the 1 GHz grade: release 1.1's function (rtl/ with the patches
# in eco/) in a layout of its own, built by the project's make rules into
# build/1ghz. Every target of the project takes it: make GRADE=1ghz TARGET.
#
# This file is read before the rules, so that the build folder, the design
# file and the constraints reach their prerequisites; grade/stages.mk is read
# after them, for the grade's own stage scripts and settings. Release 1.0's
# and release 1.1's stage inputs stay as they are (make check-stage-inputs).

override BUILD := build/1ghz
override SIGNOFF_CONFIG := signoff/oqb_1ghz.toml

# the period, passed to the grade's constraints as CLK_PERIOD_PS, which they
# need since they carry no default
GRADE_PERIOD_PS := 1000
export CLK_PERIOD_PS := $(GRADE_PERIOD_PS)

# release 1.1's sources, the patched copy that make eco-src writes
override ECO_DESIGN := grade/design.json
override RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("grade/design.json"))["files"]))')

# the grade's constraints in function; shift is release 1.0's, since the scan
# clock stays at 100 MHz
override FUNC_SDC := grade/constraints/func.sdc
override SDC_FILES := grade/constraints/func.sdc constraints/shift.sdc constraints/derates.sdc
override LAYOUT_SDC_FILES := $(SDC_FILES)

# the own checks read release 1.1's sources too
override CHECK_RTL_FILES := $(RTL_FILES)

# the testbench runs: release 1.1's runs, on its patched sources and bench, at
# the grade's period from its design file (make GRADE=1ghz bench, bench-sim,
# counters, counters-long, columns, columns-sim)
override BENCH_DESIGN := grade/design.json
override BENCH_PERIOD := $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("grade/design.json"))["clocks"] if c["port"] == "clk"][0])')
override BENCH_RUNS = $(ECO_BENCH_RUNS)
