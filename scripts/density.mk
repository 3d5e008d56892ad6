.PHONY: density-report density-report-cases

# DENSITY
# The kit's density figures of each level's final GDS, with its drawn shapes
# only and with fill. The GDS files are read as the build holds them, so the
# target never starts the layout flow. Another pair of files may be named on
# the command line.
DENSITY_DIR := $(BUILD)/density
DENSITY_THREADS := 4
DENSITY_LANE_GDS ?= $(LANE_FINAL).gds
DENSITY_TOP_GDS ?= $(TOP_FINAL).gds
# The lane draws no TopMetal2, which the top's grid alone uses.
DENSITY_LANE_LAYERS := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

# $(call density_run,GDS,top cell,report name,options)
density_run = $(PYTHON_EXE) scripts/density_report.py $(1) --top $(2) --threads $(DENSITY_THREADS) \
	    --json $(DENSITY_DIR)/$(3).json $(4) > $(DENSITY_DIR)/$(3).txt 2>&1 || failed=1; \
	cat $(DENSITY_DIR)/$(3).txt

density-report:
	@mkdir -p $(DENSITY_DIR)
	@failed=0; \
	$(call density_run,$(DENSITY_LANE_GDS),$(LANE),$(LANE)_drawn,--drawn-only --layers $(DENSITY_LANE_LAYERS)); \
	$(call density_run,$(DENSITY_LANE_GDS),$(LANE),$(LANE)_filled,--layers $(DENSITY_LANE_LAYERS)); \
	$(call density_run,$(DENSITY_TOP_GDS),$(TOP),$(TOP)_drawn,--drawn-only); \
	$(call density_run,$(DENSITY_TOP_GDS),$(TOP),$(TOP)_filled); \
	exit $$failed

# BAD INPUTS
# Each case in tests/cases/density/ is a small layout in text, written to GDS
# by the fill cases' generator. The report must fail on it with the ERROR line
# that the case's "expect:" line gives. A case may name the top cell that its
# GDS is written with ("top:") and the report's options ("options:").
DENSITY_CASES_DIR := $(DENSITY_DIR)/cases

density-report-cases:
	@failed=0; \
	for case in tests/cases/density/*.txt; do \
	    name=$$(basename $$case .txt); folder=$(DENSITY_CASES_DIR)/$$name; mkdir -p $$folder; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    cell=$$(sed -n 's/^# top: //p' $$case); \
	    options=$$(sed -n 's/^# options: //p' $$case); \
	    $(PYTHON_EXE) scripts/fill_case.py $$case $$folder/input.gds --top $${cell:-density_case} || exit 1; \
	    if $(PYTHON_EXE) scripts/density_report.py $$folder/input.gds --top density_case --threads 1 $$options \
	        > $$folder/report.txt 2>&1; then \
	        echo "$$case: the report passed a bad input"; failed=1; \
	    elif [ -n "$$expect" ] && line=$$(grep -m1 '^ERROR ' $$folder/report.txt | grep -F "$$expect"); then \
	        echo "$$case: $$line"; \
	    else \
	        echo "$$case: no failure '$$expect'"; tail -5 $$folder/report.txt; failed=1; \
	    fi; \
	done; \
	exit $$failed
