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
