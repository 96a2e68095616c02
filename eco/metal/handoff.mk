# Release 1.3's views are written from its ECO database by release 1.2's
# rules. The ECO moves no pin, so its LEF and pin order must equal release
# 1.1's in eco/views, and only its Liberty views are committed.
METAL_HANDOFF := $(METAL_DIR)/handoff
METAL_VIEWS := eco/metal/views

# Another folder holding final.odb, final.def and final.gds can stand in for
# the ECO's layout, which is then left as it is.
METAL_HANDOFF_LAYOUT ?= $(METAL_LAYOUT)

# Release 1.2 raised its guard band to 1.0 ps for two reset arcs that were
# optimistic on a layout it later replaced. On release 1.2's final layout,
# which release 1.3 keeps, no arc is more than 0.23 ps optimistic without a
# guard band, so release 1.3 takes release 1.0's 0.5 ps.
METAL_HANDOFF_GUARD := 0.5

METAL_HANDOFF_VARS = HANDOFF_LAYOUT_DIR=$(METAL_HANDOFF_LAYOUT) HANDOFF_DATABASE=$(METAL_HANDOFF_LAYOUT)/final.odb \
	HANDOFF_DIR=$(METAL_HANDOFF) HANDOFF_GUARD=$(METAL_HANDOFF_GUARD)
METAL_HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(DESIGN_TOP)_$(mode)_%.lib))
METAL_HANDOFF_SAME := $(DESIGN_TOP).lef $(DESIGN_TOP)_pins.txt

.PHONY: metal-handoff metal-handoff-same metal-views metal-handoff-readback metal-handoff-readback-committed

metal-handoff: $(if $(filter $(METAL_LAYOUT),$(METAL_HANDOFF_LAYOUT)),metal-gds)
	$(MAKE) --no-print-directory LP=1 handoff $(METAL_HANDOFF_VARS)
	$(MAKE) --no-print-directory metal-handoff-same

metal-handoff-same:
	@for view in $(METAL_HANDOFF_SAME); do \
		cmp eco/views/$$view $(METAL_HANDOFF)/$$view || { echo "handoff: $(METAL_HANDOFF)/$$view differs from release 1.1's"; exit 1; }; \
	done
	@echo "handoff: $(METAL_HANDOFF_SAME) equal release 1.1's"

# the Liberty views alone, since the LEF and pin order stay release 1.1's
metal-views: metal-handoff
	mkdir -p $(METAL_VIEWS)
	cp $(addprefix $(METAL_HANDOFF)/,$(METAL_HANDOFF_LIBS)) $(METAL_VIEWS)/

metal-handoff-readback:
	$(MAKE) --no-print-directory LP=1 handoff-readback $(METAL_HANDOFF_VARS)

# the committed views read back together, from a folder that joins release
# 1.1's LEF and pin order with release 1.3's Liberty
metal-handoff-readback-committed:
	rm -rf $(METAL_HANDOFF)/committed
	mkdir -p $(METAL_HANDOFF)/committed
	cp $(addprefix eco/views/,$(METAL_HANDOFF_SAME)) $(addprefix $(METAL_VIEWS)/,$(METAL_HANDOFF_LIBS)) $(METAL_HANDOFF)/committed/
	$(MAKE) --no-print-directory LP=1 handoff-readback $(METAL_HANDOFF_VARS) HANDOFF_VIEWS=$(METAL_HANDOFF)/committed
