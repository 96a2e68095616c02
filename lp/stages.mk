# Release 1.2's sources, stage scripts and settings, read after the rules (see
# lp/lp.mk).

.PHONY: lp-src

include lp/proof.mk

# The copy is remade on every call from release 1.1's patched copy, and a file
# is replaced only where its content changed, as for release 1.1.
lp-src: eco-src
	rm -rf $(LP_SRC).new
	mkdir -p $(LP_SRC).new
	cp -r $(ECO_SRC)/. $(LP_SRC).new/
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC).new < $$patch || exit 1; done
	mkdir -p $(LP_SRC)
	cd $(LP_SRC).new && find . -type f | while read file; do \
		cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file) && cp $$file ../src/$$file; }; done
	cd $(LP_SRC) && find . -type f | while read file; do test -e ../src.new/$$file || rm $$file; done
	rm -rf $(LP_SRC).new

LP_FILES := $(RTL_FILES) $(BENCH_TB)

$(LP_FILES): lp-src
	@test -f $@

# equivalence against release 1.2's own sources
$(eval release_prove_equal = $(value prove_equal))
prove_equal = $(call release_prove_equal,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) --design $(LP_DESIGN)

# ---- stage scripts ----

# Where lp/flow holds a script of the same name as one in flow/, release
# 1.2's stage runs and sums that one, else the grade's where it has one (the
# ECO on the extracted routes and the hand-off); the rules stay the project's.
LP_FLOW := lp/flow
lp_script_of = $(or $(wildcard $(LP_FLOW)/$(notdir $(1))),$(wildcard grade/flow/$(notdir $(1))),$(1))
lp_script = $(foreach file,$(1),$(if $(filter flow/%.tcl,$(file)),$(call lp_script_of,$(file)),$(file)))

$(eval release_run_layout = $(value run_layout))
run_layout = $(call release_run_layout,$(call lp_script,$(1)),$(2),$(3))

define refresh_sum
	@mkdir -p $(@D)
	@{ sha256sum $(call lp_script,$(1)); echo "$(or $(2),$(LAYOUT_ENV))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ---- settings (see the Design plan, section on release 1.2) ----

# release 1.1's outline: 552 rows give its die of 230.04 x 153.36 um
CORE_ROWS := 552
LAYOUT_ENV += CORE_ROWS=$(CORE_ROWS)

# Spare cells (kinds and reach in checks/spare.mk): clusters on a grid that
# leaves SPARE_MARGIN um of the reach for the shift of a cluster onto a free
# span of its row, at most SPARE_SHIFT um along it; the area is sampled every
# SPARE_SAMPLE um.
SPARE_MARGIN := 2
SPARE_SAMPLE := 2
SPARE_SHIFT := 3
SPARE_TIED_HIGH := nand2 oai21
LAYOUT_ENV += SPARE_REACH=$(SPARE_REACH) SPARE_MARGIN=$(SPARE_MARGIN) SPARE_SAMPLE=$(SPARE_SAMPLE) SPARE_SHIFT=$(SPARE_SHIFT) \
	SPARE_CELLS='$(SPARE_CELLS)' SPARE_TIED_HIGH='$(SPARE_TIED_HIGH)'

# The grade's clock path: tree, bank and port clock buffers, the clock mux
# and the clock gates in LVT, so that the row inputs need fewer hold cells.
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
SRAM_CLOCK_BUFFER := BUFx4f_ASAP7_75t_L
SRAM_CLOCK_TRIM_CELLS := BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
PORT_CLOCK_BUFFER := BUFx4f_ASAP7_75t_L
PORT_CLOCK_BUFFER_SIZES := BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
PORT_CLOCK_TRIM_CELLS := BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L

# Hold on the budgeted input ports is left to the ECO on the extracted routes,
# with LVT delay cells there only. Its margin at FF covers the difference
# between the flow's extraction and sign-off's, under 1 ps in the grade's
# runs; each ps more costs delay cells on every row input (Design plan,
# section on release 1.2).
WINDOW_PORTS := row_data row_start row_end row_valid row_class row_req scan_in slice_id
ECO_HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
ECO_HOLD_MARGIN := 3
BACKEND_ENV += WINDOW_PORTS='$(WINDOW_PORTS)' ECO_HOLD_CELLS='$(ECO_HOLD_CELLS)'

# first guess of the bank gate's delay into the bank's buffer at both corners
# (ps); the clock step measures it after each round of picks
SRAM_CLOCK_GATE_DELAY := 25
BACKEND_ENV += SRAM_CLOCK_GATE_DELAY=$(SRAM_CLOCK_GATE_DELAY)

# Sizing recovery after the setup repair of the tree stage, on every path
# with slack beyond the setup margin (per cent of those paths). The flops stay
# RVT from placement on, as in the later stages.
RECOVER_POWER_PATHS := 100
DONT_USE_CELLS += $(RVT_FLOPS)
BACKEND_ENV += RECOVER_POWER_PATHS=$(RECOVER_POWER_PATHS)

# ---- hand-off ----

# release 1.2's views are committed in lp/views (make LP=1 handoff-views);
# they follow the grade's hand-off script, which release 1.2 runs
HANDOFF_COMMITTED_DIR := lp/views
$(HANDOFF_PHYSICAL) $(HANDOFF_SDCS) $(HANDOFF_LIBS): grade/flow/handoff.tcl

# ---- power ----

# release 1.2's sign-off run (in the build folder's own sign-off folder, where
# the command writes it) and netlist for the breakdown, and its burst
POWER_RUN := build/signoff/oqb-lp
POWER_NETLIST := $(LAYOUT_DIR)/final.v
BURST_CONFIG := signoff/oqb_lp_burst.toml

# The tree stage repairs hold only where the placement estimate shows a miss:
# its 15 ps margin put delay cells on some 1,700 scan inputs whose hold held
# by 0 to 15 ps (run 018). The ECO repairs what the extracted routes show,
# with its own margin.
HOLD_MARGIN := 0

# Liberty guard band (ps): at release 1.0's 0.5 ps, the shift setup arcs of
# rst_n came out 0.35 ps (rising) and 0.17 ps (falling) optimistic at SS
# against the block's own timing (make LP=1 handoff-readback, run 018)
HANDOFF_GUARD := 1.0
