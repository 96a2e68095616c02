VT_DEF ?= $(BUILD)/layout/final.def
VT_CASES := $(wildcard tests/cases/vt/*.def)

.PHONY: check-vt check-vt-selftest

check-vt:
	python3 checks/vt_check.py $(VT_DEF)

# each bad case must fail and the good one must pass
check-vt-selftest:
	python3 checks/vt_check.py tests/cases/vt/good.def
	@for case in $(filter-out tests/cases/vt/good.def,$(VT_CASES)); do \
		if python3 checks/vt_check.py $$case > /dev/null; then \
			echo "FAIL vt selftest: $$case passed"; exit 1; \
		else \
			echo "vt selftest: $$case fails as it must"; \
		fi; \
	done

# failing endpoints of a routed database in classes, with sign-off's
# parasitics where a folder of them is given
PATH_CLASS_ODB ?= $(LAYOUT_DIR)/7_eco.odb
PATH_CLASS_PARASITICS ?=
PATH_CLASS_LOG ?= $(LAYOUT_DIR)/path_classes.log

.PHONY: path-classes
path-classes: $(PLATFORM_MANIFEST)
	mkdir -p $(dir $(PATH_CLASS_LOG))
	env $(BACKEND_ENV) PATH_CLASS_ODB=$(PATH_CLASS_ODB) PATH_CLASS_PARASITICS=$(PATH_CLASS_PARASITICS) \
		$(call run_layout,checks/path_classes.tcl,$(PATH_CLASS_LOG),$(LAYOUT_THREADS))
	@grep "^class\|^margin\|^path classes\|^worst\|^window" $(PATH_CLASS_LOG)
