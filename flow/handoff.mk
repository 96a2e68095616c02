# views for chip integration, from the final database

# another release's layout folder and views go in on the command line, for
# example HANDOFF_LAYOUT_DIR=build/eco/layout HANDOFF_DIR=build/eco/handoff
HANDOFF_LAYOUT_DIR ?= $(LAYOUT_DIR)
HANDOFF_DATABASE ?= $(HANDOFF_LAYOUT_DIR)/7_eco.odb
HANDOFF_DEF ?= $(HANDOFF_LAYOUT_DIR)/final.def
HANDOFF_LAYOUT_GDS ?= $(HANDOFF_LAYOUT_DIR)/final.gds
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_PHYSICAL := $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP),.lef .v .spef)
HANDOFF_SDCS := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode)_%.lib))
HANDOFF_PINS := $(HANDOFF_DIR)/$(DESIGN_TOP)_pins.txt

# The abstract blocks every layer up to M8 over the die, M8 because the
# block's own mesh fills it. M9 holds only the supply straps, which are pins.
HANDOFF_BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8

# guard band on the Liberty arcs in ps, so that none is optimistic
HANDOFF_GUARD := 0.5

HANDOFF_ENV = $(BACKEND_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DATABASE=$(HANDOFF_DATABASE) \
	HANDOFF_BLOCKED_LAYERS='$(HANDOFF_BLOCKED_LAYERS)' HANDOFF_GUARD=$(HANDOFF_GUARD)

# the views that are committed and compared on every sign-off run
HANDOFF_COMMITTED_DIR ?= views
HANDOFF_COMMITTED := $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_LIBS) $(HANDOFF_PINS)

.PHONY: handoff handoff-views handoff-readback handoff-readback-committed

handoff: $(HANDOFF_PHYSICAL) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_PINS) $(HANDOFF_DIR)/$(DESIGN_TOP).gds

$(HANDOFF_PHYSICAL) &: $(HANDOFF_DATABASE) flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR)
	env $(HANDOFF_ENV) HANDOFF_STEP=physical \
		$(call run_layout,flow/handoff.tcl,$(HANDOFF_DIR)/physical.log,$(LAYOUT_THREADS))

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: $(HANDOFF_PHYSICAL) constraints/%.sdc constraints/derates.sdc
	env $(HANDOFF_ENV) SDC_FILE=constraints/$*.sdc HANDOFF_STEP=constraints HANDOFF_MODE=$* \
		$(call run_layout,flow/handoff.tcl,$(HANDOFF_DIR)/$*_sdc.log,$(LAYOUT_THREADS))
	@! grep -q "^set_driving_cell\|^source" $@ || { echo "handoff: $@ keeps a driver or a sourced file"; exit 1; }

# one session for each mode and corner, named as oqb_MODE_CORNER.lib
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(HANDOFF_SDCS)
	env $(HANDOFF_ENV) HANDOFF_STEP=liberty HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
		HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
		$(call run_layout,flow/handoff.tcl,$(HANDOFF_DIR)/$*_lib.log,$(LAYOUT_THREADS))
	@grep -q "cell *( *\"*$(DESIGN_TOP)\"* *)" $@ || { echo "handoff: no cell $(DESIGN_TOP) in $@"; exit 1; }

$(HANDOFF_PINS): $(HANDOFF_DEF) flow/pin_order.py
	mkdir -p $(HANDOFF_DIR)
	python3 flow/pin_order.py --def $< --out $@

$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(HANDOFF_LAYOUT_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# copies the views just built over the committed ones
handoff-views: handoff
	mkdir -p $(HANDOFF_COMMITTED_DIR)
	cp $(HANDOFF_COMMITTED) $(HANDOFF_COMMITTED_DIR)/

# Each view read by the kind of tool that takes it at the top, the Liberty's
# port arcs against the block's own timing, and the GDS by KLayout. It builds
# nothing. The abstract, Liberty and pin order come from HANDOFF_VIEWS, so
# that the committed ones can be read (HANDOFF_VIEWS=views), and the rest
# from HANDOFF_DIR.
HANDOFF_VIEWS ?= $(HANDOFF_DIR)

handoff-readback:
	$(KLAYOUT_PYTHON) checks/handoff_readback.py --views $(HANDOFF_VIEWS) --built $(HANDOFF_DIR) \
		--work $(HANDOFF_DIR)/readback_$(notdir $(HANDOFF_VIEWS)) --top $(DESIGN_TOP) \
		--def $(HANDOFF_DEF) --platform $(PLATFORM_MANIFEST) \
		--modes '$(HANDOFF_MODES)' --corners '$(HANDOFF_CORNERS)' --pin-layers '$(PIN_LAYERS)' \
		--blocked-layers '$(HANDOFF_BLOCKED_LAYERS)' \
		--layout-command '$(call run_layout,SCRIPT,LOG,$(LAYOUT_THREADS))'

handoff-readback-committed:
	$(MAKE) --no-print-directory handoff-readback HANDOFF_VIEWS=$(HANDOFF_COMMITTED_DIR)
