# Spare cells of release 1.2: kinds and masters in their order in a cluster,
# the reach of a cluster (um), and the limits the layout is held to; the
# placement stage takes the kinds and the reach from here. The kit has no
# multiplexer cell, so AO22 with the cluster's inverter on one select stands
# for one.
SPARE_REACH := 20
SPARE_CELLS := inv INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R \
	aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R mux2 AO22x1_ASAP7_75t_R \
	flop SDFHx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R
SPARE_SHARE ?= 0.8 1.5
SPARE_CLUSTER_SPAN ?= 10
SPARE_CLOCK_TOLERANCE ?= 5

# The cases hold nine clusters and a few other cells, so spare cells are most
# of their instances.
SPARE_CASE_SHARE := 78 90

SPARE_DEF ?= $(LAYOUT_DIR)/final.def
SPARE_CHECK = python3 checks/spare_cells.py \
	--lef $$(sed -n 's/^PLATFORM_\(TECH_LEF\|CELL_LEFS\|MACRO_LEFS\) := //p' $(PLATFORM_MANIFEST)) \
	--cells $(SPARE_CELLS) --reach $(SPARE_REACH) --halo $(MACRO_HALO_X) $(MACRO_HALO_Y) \
	--cluster-span $(SPARE_CLUSTER_SPAN) --clock-tolerance $(SPARE_CLOCK_TOLERANCE)

.PHONY: check-spare check-spare-placed check-spare-selftest

# the routed layout, or the placed one before the clock tree
check-spare: $(SPARE_DEF) $(PLATFORM_MANIFEST)
	$(SPARE_CHECK) --share $(SPARE_SHARE) --def $(SPARE_DEF)

check-spare-placed: $(LAYOUT_DIR)/3_place.def
	$(MAKE) --no-print-directory check-spare SPARE_DEF=$(LAYOUT_DIR)/3_place.def

# every bad case must fail on the item that it names, an unreadable one must be
# refused, and the reference cases must pass
check-spare-selftest: $(PLATFORM_MANIFEST)
	@mkdir -p $(CHECKS_DIR)/selftest/spare
	@for case in tests/cases/spare/*/; do \
		expected=$$(cat $$case/expected); \
		log=$(CHECKS_DIR)/selftest/spare/$$(basename $$case).log; \
		$(SPARE_CHECK) --share $(SPARE_CASE_SHARE) --def $$case/design.def > $$log 2>&1; \
		status=$$?; \
		if [ "$$expected" = pass ]; then \
			if [ $$status -ne 0 ]; then cat $$log; echo "$$case: should pass"; exit 1; fi; \
		elif [ "$$expected" = unreadable ]; then \
			if [ $$status -ne 2 ] || ! grep -q "^ERROR" $$log; then cat $$log; echo "$$case: should be refused"; exit 1; fi; \
		elif [ $$status -ne 1 ] || ! grep -q "^FAIL $$expected:" $$log; then \
			cat $$log; echo "$$case: should fail on $$expected"; exit 1; \
		fi; \
		echo "$$case: $$(grep -m1 "^FAIL $$expected:\|^spare check passed\|^ERROR" $$log)"; \
	done
