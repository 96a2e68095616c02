include tools/backend.mk

# a buffer at each port that meets logic
PORT_BUFFER := BUFx4f_ASAP7_75t_R

# clock tree: wires estimated as on M5, where the tree's trunks are routed
CLOCK_WIRE_LAYER := M5
CTS_BUFFERS := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_R

# Banks are clocked ahead of their channel registers so that their 50 ps hold
# is met by skew (ps, fast and slow corner). The floor leaves 5 ps over the
# 30 ps that the fast corner needs for what routing changes in the tree.
SRAM_CLOCK_ADVANCE_FF := 45
SRAM_CLOCK_ADVANCE_SS := 70
SRAM_CLOCK_ADVANCE_MIN := 35
SRAM_CLOCK_ADVANCE_LIMIT := 30
SRAM_CLOCK_BUFFER := BUFx4f_ASAP7_75t_R
SRAM_CLOCK_TRIM_CELLS := BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
SRAM_CLOCK_BUFFER_DELAY := 12
SRAM_CLOCK_REACH := 60
SRAM_CLOCK_CHOICES := 12
SRAM_CLOCK_ROUNDS := 8

# Port registers are hung at the other registers' mean arrival, the free ones
# in groups of up to 16 within 40 um (half perimeter) behind a buffer of
# their own, at most two groups on one tree net. A pick that slows a group's
# clock edge past 60 ps at SS, about 45 ps at TT, is refused. Groups more
# than 5 ps off the target are tried again in two more passes. Distances in
# um, times in ps. PORT_CLOCK_GROUPS = 0 leaves the port registers where the
# tree builder put them.
PORT_CLOCK_GROUPS := 1
PORT_CLOCK_BUFFER := BUFx4f_ASAP7_75t_R
PORT_CLOCK_BUFFER_SIZES := BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
PORT_CLOCK_TRIM_CELLS := BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R
PORT_CLOCK_GROUP_SIZE := 16
PORT_CLOCK_GROUP_SPAN := 40
PORT_CLOCK_REACH := 80
PORT_CLOCK_CHOICES := 24
PORT_CLOCK_TRIES := 4
PORT_CLOCK_WINDOW := 5
PORT_CLOCK_SLEW_SS := 60
PORT_CLOCK_TAP_GROUPS := 2

# Timing repair (ps). Setup keeps 40 ps over the estimate. Hold keeps 15 ps
# over the placement estimate, which reads the routed tree's arrivals about
# 10 ps off, and 5 ps in the ECO on the extracted routes. Hold is not repaired
# on the global routes, whose clock latencies read about 20 ps later than the
# extracted ones at FF. A repair there added some 1,850 delay cells, most on
# the row inputs, that the extracted routes did not need. Flops stay RVT, as
# the synthesis leaves them.
SETUP_MARGIN := 40
HOLD_MARGIN := 15
ECO_HOLD_MARGIN := 5
HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
RVT_FLOPS := DFFHQN*_ASAP7_75t_L SDFH*_ASAP7_75t_L

# Global routing keeps a fifth of M2 and M3 for pin access. The last edges
# over capacity were on M4, the banks' pin layer and the top band's horizontal
# layer, which keeps a tenth like M5 to M7 (under a third of whose tracks are
# used).
ROUTE_LAYER_ADJUSTMENT := M2-M3 0.2 M4-M7 0.1

# fill of each threshold flavour, which the placer needs beside cells of that flavour
FILL_CELLS := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

BACKEND_ENV = $(LAYOUT_ENV) DONT_USE_CELLS='$(DONT_USE_CELLS) $(RVT_FLOPS)' PORT_BUFFER=$(PORT_BUFFER) \
	CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) CTS_BUFFERS='$(CTS_BUFFERS)' CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) \
	CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)' SRAM_CLOCK_ADVANCE_FF=$(SRAM_CLOCK_ADVANCE_FF) \
	SRAM_CLOCK_ADVANCE_SS=$(SRAM_CLOCK_ADVANCE_SS) SRAM_CLOCK_ADVANCE_MIN=$(SRAM_CLOCK_ADVANCE_MIN) \
	SRAM_CLOCK_BUFFER=$(SRAM_CLOCK_BUFFER) SRAM_CLOCK_TRIM_CELLS='$(SRAM_CLOCK_TRIM_CELLS)' \
	SRAM_CLOCK_BUFFER_DELAY=$(SRAM_CLOCK_BUFFER_DELAY) \
	SRAM_CLOCK_REACH=$(SRAM_CLOCK_REACH) SRAM_CLOCK_CHOICES=$(SRAM_CLOCK_CHOICES) SRAM_CLOCK_ROUNDS=$(SRAM_CLOCK_ROUNDS) \
	PORT_CLOCK_GROUPS=$(PORT_CLOCK_GROUPS) PORT_CLOCK_BUFFER=$(PORT_CLOCK_BUFFER) PORT_CLOCK_GROUP_SIZE=$(PORT_CLOCK_GROUP_SIZE) \
	PORT_CLOCK_REACH=$(PORT_CLOCK_REACH) PORT_CLOCK_CHOICES=$(PORT_CLOCK_CHOICES) PORT_CLOCK_TRIES=$(PORT_CLOCK_TRIES) \
	PORT_CLOCK_WINDOW=$(PORT_CLOCK_WINDOW) PORT_CLOCK_BUFFER_SIZES='$(PORT_CLOCK_BUFFER_SIZES)' \
	PORT_CLOCK_TRIM_CELLS='$(PORT_CLOCK_TRIM_CELLS)' PORT_CLOCK_GROUP_SPAN=$(PORT_CLOCK_GROUP_SPAN) \
	PORT_CLOCK_SLEW_SS=$(PORT_CLOCK_SLEW_SS) PORT_CLOCK_TAP_GROUPS=$(PORT_CLOCK_TAP_GROUPS) \
	SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) HOLD_CELLS='$(HOLD_CELLS)' ECO_SETUP_ARGS='$(ECO_SETUP_ARGS)' \
	ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)' ROUTE_LAYER_ADJUSTMENT='$(ROUTE_LAYER_ADJUSTMENT)' FILL_CELLS='$(FILL_CELLS)'

SIGNOFF_DIR := $(BUILD)/signoff
BACKEND_COMMON := $(LAYOUT_COMMON) flow/port_clock.tcl flow/backend.mk tools/backend.mk $(LAYOUT_SDC_FILES)

.PHONY: cts route final gds eco slack clock-report

cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/7_eco.odb
final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.png
gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/4_cts.sum: $(LAYOUT_DIR)/3_place.odb FORCE
	$(call refresh_sum,flow/cts.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/3_place.odb,$(BACKEND_ENV))

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.sum
	env $(BACKEND_ENV) $(call run_layout,flow/cts.tcl,$(LAYOUT_DIR)/4_cts.log,$(CTS_THREADS))

$(LAYOUT_DIR)/5_route.sum: $(LAYOUT_DIR)/4_cts.odb FORCE
	$(call refresh_sum,flow/route.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/4_cts.odb,$(BACKEND_ENV))

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.sum
	env $(BACKEND_ENV) $(call run_layout,flow/route.tcl,$(LAYOUT_DIR)/5_route.log,$(ROUTE_THREADS))

$(LAYOUT_DIR)/6_final.sum: $(LAYOUT_DIR)/5_route.odb FORCE
	$(call refresh_sum,flow/finish.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/5_route.odb,$(BACKEND_ENV))

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.sum
	env $(BACKEND_ENV) $(call run_layout,flow/finish.tcl,$(LAYOUT_DIR)/6_final.log,$(ROUTE_THREADS))

# The ECO repairs the last misses of each mode on the routed database, one
# session a mode on the last one's database, and writes the final views.
ECO_MODES := func shift

$(LAYOUT_DIR)/7_eco.sum: $(LAYOUT_DIR)/6_final.odb FORCE
	$(call refresh_sum,flow/eco.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/6_final.odb,$(BACKEND_ENV) $(ECO_MODES))

$(LAYOUT_DIR)/7_eco.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(LAYOUT_DIR)/7_eco.sum
	@input=$(LAYOUT_DIR)/6_final.odb; \
	for mode in $(ECO_MODES); do \
		echo "eco in mode $$mode on $$input"; \
		env $(BACKEND_ENV) SDC_FILE=constraints/$$mode.sdc ECO_INPUT=$$input ECO_OUTPUT=$(LAYOUT_DIR)/7_eco_$$mode.odb \
			$(call run_layout,flow/eco.tcl,$(LAYOUT_DIR)/7_eco_$$mode.log,$(ROUTE_THREADS)); \
		input=$(LAYOUT_DIR)/7_eco_$$mode.odb; \
	done; \
	cp $$input $(LAYOUT_DIR)/7_eco.odb

# picture of the routed design, drawn like the placed one
$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def flow/picture.py $(PLATFORM_MANIFEST)
	$(KLAYOUT_PYTHON) flow/picture.py --platform $(PLATFORM_MANIFEST) --def $< --png $@ \
		> $(LAYOUT_DIR)/final_picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/final_picture.log; exit 1; }

# the cells' layouts merged into the routed DEF by KLayout; the banks stay abstract
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py $(PLATFORM_MANIFEST)
	$(KLAYOUT_PYTHON) flow/gds.py --platform $(PLATFORM_MANIFEST) --def $< --gds $@ \
		> $(LAYOUT_DIR)/final_gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/final_gds.log; exit 1; }

# the quick timing check of sign-off on the routed layout
slack: $(LAYOUT_DIR)/final.def $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(SIGNOFF_DIR)/slack

# insertion delay, skew and the banks' advance in each mode, on the final
# database, with sign-off's parasitics where they were taken from it
CLOCK_REPORT_ENV = $(BACKEND_ENV) CLOCK_REPORT_ODB=$(LAYOUT_DIR)/7_eco.odb \
	CLOCK_REPORT_PARASITICS=$(SIGNOFF_DIR)/slack/parasitics SRAM_CLOCK_ADVANCE_LIMIT=$(SRAM_CLOCK_ADVANCE_LIMIT)

clock-report: $(LAYOUT_DIR)/7_eco.odb
	env $(CLOCK_REPORT_ENV) SDC_FILE=constraints/func.sdc \
		$(call run_layout,checks/clock_report.tcl,$(LAYOUT_DIR)/clock_report_func.log,$(LAYOUT_THREADS))
	env $(CLOCK_REPORT_ENV) SDC_FILE=constraints/shift.sdc \
		$(call run_layout,checks/clock_report.tcl,$(LAYOUT_DIR)/clock_report_shift.log,$(LAYOUT_THREADS))
	@grep -h "^clock report\|^group\|^sram\|^port\|^other\|^gated\|^free\|^row\|^bank\|^g_\|^PASS\|^FAIL" \
		$(LAYOUT_DIR)/clock_report_func.log $(LAYOUT_DIR)/clock_report_shift.log
