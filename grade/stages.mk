# The 1 GHz grade's stage scripts and settings, read after the rules (see
# grade/grade.mk). Where grade/flow holds a script of the same name as one in
# flow/, the grade's stage runs and sums that one; the rules stay the
# project's.

GRADE_FLOW := grade/flow

# $(call grade_script,files): each flow script replaced by the grade's, where it has one
grade_script = $(foreach file,$(1),$(if $(and $(filter flow/%,$(file)),$(wildcard $(GRADE_FLOW)/$(notdir $(file)))),$(GRADE_FLOW)/$(notdir $(file)),$(file)))

# the layout runner and the stage checksum, with the grade's scripts
$(eval release_run_layout = $(value run_layout))
run_layout = $(call release_run_layout,$(call grade_script,$(1)),$(2),$(3))

define refresh_sum
	@mkdir -p $(@D)
	@{ sha256sum $(call grade_script,$(1)); echo "$(or $(2),$(LAYOUT_ENV))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the grade's settings reach its scripts beside the project's
LAYOUT_ENV += CLK_PERIOD_PS=$(CLK_PERIOD_PS)

# ---- the grade's settings (see the Design plan, section on the grade) ----

# The tree, the banks' and the port registers' clock buffers and the cells of
# the clock path (the clock mux and the clock gates, swapped by the grade's
# tree stage) in LVT: a shorter tree gives back its 5% derates to the row
# inputs' window.
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
SRAM_CLOCK_BUFFER := BUFx4f_ASAP7_75t_L
SRAM_CLOCK_TRIM_CELLS := BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
PORT_CLOCK_BUFFER := BUFx4f_ASAP7_75t_L
PORT_CLOCK_BUFFER_SIZES := BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
PORT_CLOCK_TRIM_CELLS := BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L

# Input ports with a budget whose hold the tree stage leaves to the ECO, and
# the ECO's delay cells, in LVT; the tree stage repairs the rest in RVT.
WINDOW_PORTS := row_data row_start row_end row_valid row_class row_req scan_in slice_id
ECO_HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Hold margin of the ECO on the extracted routes (ps at FF): each ps costs
# about 2.5 ps of setup at SS on a row input, whose least window is some
# 20 ps (Design plan, section on the grade).
ECO_HOLD_MARGIN := 3

# each grant register held in a region under its pin (um, rows)
GRANT_REGION_WIDTH := 4.0
GRANT_REGION_ROWS := 4

LAYOUT_ENV += GRANT_REGION_WIDTH=$(GRANT_REGION_WIDTH) GRANT_REGION_ROWS=$(GRANT_REGION_ROWS)
BACKEND_ENV += WINDOW_PORTS='$(WINDOW_PORTS)' ECO_HOLD_CELLS='$(ECO_HOLD_CELLS)'

# The release's ECO rule names constraints/MODE.sdc; the grade's is the same
# rule with the grade's constraints in function (make says that it replaces
# the recipe).
GRADE_SDC_func := grade/constraints/func.sdc
GRADE_SDC_shift := constraints/shift.sdc

$(LAYOUT_DIR)/7_eco.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(LAYOUT_DIR)/7_eco.sum
	@input=$(LAYOUT_DIR)/6_final.odb; \
	$(foreach mode,$(ECO_MODES),echo "eco in mode $(mode) on $$input"; \
		env $(BACKEND_ENV) SDC_FILE=$(GRADE_SDC_$(mode)) ECO_INPUT=$$input ECO_OUTPUT=$(LAYOUT_DIR)/7_eco_$(mode).odb \
			$(call run_layout,flow/eco.tcl,$(LAYOUT_DIR)/7_eco_$(mode).log,$(ROUTE_THREADS)); \
		input=$(LAYOUT_DIR)/7_eco_$(mode).odb;) \
	cp $$input $(LAYOUT_DIR)/7_eco.odb

# The hand-off's constraints in function come from the grade's file; an
# explicit rule, which make takes ahead of the project's pattern rule.
$(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc: $(HANDOFF_PHYSICAL) $(GRADE_SDC_func) constraints/derates.sdc
	env $(HANDOFF_ENV) SDC_FILE=$(GRADE_SDC_func) HANDOFF_STEP=constraints HANDOFF_MODE=func \
		$(call run_layout,flow/handoff.tcl,$(HANDOFF_DIR)/func_sdc.log,$(LAYOUT_THREADS))
	@! grep -q "^set_driving_cell\|^source" $@ || { echo "handoff: $@ keeps a driver or a sourced file"; exit 1; }

# the grade's views are committed in grade/views (make handoff-views)
HANDOFF_COMMITTED_DIR := grade/views

# equivalence against release 1.1's patched sources, which the grade's design file names
$(eval release_prove_equal = $(value prove_equal))
prove_equal = $(call release_prove_equal,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) --design $(ECO_DESIGN)

# the reset check's self-test drops a reset from the egress unit, which
# release 1.1's patches leave as it is in rtl/
RESET_X_SELFTEST_RTL := $(patsubst $(ECO_SRC)/rtl/oqb_egress.sv,$(CHECKS_DIR)/selftest/rtl/oqb_egress.sv,$(CHECK_RTL_FILES))

# the views follow the grade's hand-off script as the project's follow its own
$(HANDOFF_PHYSICAL) $(HANDOFF_SDCS) $(HANDOFF_LIBS): $(GRADE_FLOW)/handoff.tcl

# Liberty guard band (ps): release 1.0's 0.5 ps left a shift arc of the
# grade's rst_n 0.2 ps optimistic at SS (make handoff-readback)
HANDOFF_GUARD := 0.8
