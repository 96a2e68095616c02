# views for chip integration, from the final database

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP),.lef .v .spef .sdc)
HANDOFF_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib)
HANDOFF_ENV = $(BACKEND_ENV) HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff

handoff: $(HANDOFF_VIEWS) $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(DESIGN_TOP).gds

$(HANDOFF_VIEWS) &: $(LAYOUT_DIR)/7_eco.odb flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR)
	env $(HANDOFF_ENV) HANDOFF_CORNER=none \
		$(call run_layout,flow/handoff.tcl,$(HANDOFF_DIR)/views.log,$(LAYOUT_THREADS))
	@! grep -q "^set_driving_cell" $(HANDOFF_DIR)/$(DESIGN_TOP).sdc

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(HANDOFF_VIEWS)
	env $(HANDOFF_ENV) HANDOFF_CORNER=$* \
		$(call run_layout,flow/handoff.tcl,$(HANDOFF_DIR)/$*.log,$(LAYOUT_THREADS))
	@grep -q "cell *( *\"*$(DESIGN_TOP)" $@ || { echo "handoff: no cell $(DESIGN_TOP) in $@"; exit 1; }

$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@
