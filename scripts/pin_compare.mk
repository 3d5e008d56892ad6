.PHONY: pin-compare pin-compare-cases

# PIN COMPARE
# A speed grade is built on the outlines and pins of release 1.5, so each
# level's abstract must keep the macro name, SIZE, ORIGIN and every pin's
# name, direction, use and port shapes of the 1.5 abstract. Obstructions and
# antenna figures may change. The abstracts are read as they stand and none
# is built here, so that the compare can run beside a build. A missing one
# fails.
PIN_COMPARE_BASE_LANE ?= $(SPARE_LANE)/views/$(LANE).lef
PIN_COMPARE_BASE_TOP ?= $(METAL_TOP)/views/$(TOP).lef
PIN_COMPARE_LANE ?= $(PIN_COMPARE_BASE_LANE)
PIN_COMPARE_TOP ?= $(PIN_COMPARE_BASE_TOP)
PIN_COMPARE_DIR ?= $(BUILD)/pin_compare
PIN_COMPARE = $(or $(PYTHON_EXE),python3) scripts/pin_compare.py
PIN_COMPARE_RESULT := ^(PASS pin-compare: [^ ]+: [0-9]+ pins, outline .*, equal|FAIL pin-compare: [^ ]+: [0-9]+ differences?)$$

# $(call pin_compare_run,level,old,new)
# The report is kept whole, and its result line and first differences shown.
pin_compare_run = report=$(PIN_COMPARE_DIR)/$(1).txt; \
	$(PIN_COMPARE) $(2) $(3) > $$report 2>&1 || failed=1; \
	grep -v -E '$(PIN_COMPARE_RESULT)' $$report | head -10; \
	grep -m1 -E '$(PIN_COMPARE_RESULT)' $$report \
	    || { echo "FAIL pin-compare: $(1): no result"; failed=1; }

pin-compare:
	@mkdir -p $(PIN_COMPARE_DIR)
	@failed=0; \
	$(call pin_compare_run,$(LANE),$(PIN_COMPARE_BASE_LANE),$(PIN_COMPARE_LANE)); \
	$(call pin_compare_run,$(TOP),$(PIN_COMPARE_BASE_TOP),$(PIN_COMPARE_TOP)); \
	exit $$failed

# BAD INPUTS
# Copies of each level's 1.5 abstract, written by the generator in
# tests/cases/pin_compare/: one pin rectangle moved 0.48 um along its edge,
# one pin renamed, a file that ends inside a PORT, no PIN, no MACRO and no
# file. The compare of the 1.5 abstract against each must fail with the line
# that the generator names.
PIN_COMPARE_CASES := $(PIN_COMPARE_DIR)/cases

pin-compare-cases:
	@failed=0; cases=0; \
	for pair in "$(LANE) $(PIN_COMPARE_BASE_LANE)" "$(TOP) $(PIN_COMPARE_BASE_TOP)"; do \
	    set -- $$pair; folder=$(PIN_COMPARE_CASES)/$$1; \
	    $(or $(PYTHON_EXE),python3) tests/cases/pin_compare/make_cases.py $$2 $$folder > /dev/null || { failed=1; continue; }; \
	    while IFS=$$'\t' read -r name lef expect; do \
	        cases=$$((cases + 1)); log=$$folder/$$name.txt; \
	        if $(PIN_COMPARE) $$2 $$lef > $$log 2>&1; then \
	            echo "$$1 $$name: the compare passed a bad input"; failed=1; \
	        elif line=$$(want="$$expect" awk 'index($$0, ENVIRON["want"]) == 1 { print; found = 1; exit } END { exit !found }' $$log); then \
	            echo "$$1 $$name: $$line"; \
	        else \
	            echo "$$1 $$name: no line '$$expect'"; tail -3 $$log; failed=1; \
	        fi; \
	    done < $$folder/cases.tsv; \
	done; \
	[ $$cases -ge 12 ] || { echo "FAIL pin-compare: $$cases cases read"; failed=1; }; \
	exit $$failed
