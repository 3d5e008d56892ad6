.PHONY: spare-check spare-check-cases

# SPARE CHECK
# Each level's final DEF and netlist after the spare insertion. The folders
# can be pointed at another build or a trial. The spare flip-flops' clock
# rule is tied (clock pin on the tie net) or tree (clocked from an ungated
# tree net). The top's exemptions from the reach are a pattern of instance
# names, given with their reason where it is set.
SPARE_CHECK_LANE_DIR ?= $(BUILD)/spares/$(LANE)
SPARE_CHECK_TOP_DIR ?= $(BUILD)/spares/$(TOP)
SPARE_CHECK_DIR ?= $(BUILD)/spares/check
SPARE_CLOCK ?= tied
SPARE_EXEMPT_TOP ?=
SPARE_CHECK := $(PYTHON_EXE) scripts/spare_check.py --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF)

# $(call spare_check,level,folder,extra options)
spare_check = $(SPARE_CHECK) --def $(2)/final.def --netlist $(2)/final.v --clock $(SPARE_CLOCK) \
	    --list $(SPARE_CHECK_DIR)/$(1)_spares.tsv $(3) < /dev/null | tee $(SPARE_CHECK_DIR)/$(1).rpt || failed=1

spare-check:
	@mkdir -p $(SPARE_CHECK_DIR); failed=0; \
	$(call spare_check,$(LANE),$(SPARE_CHECK_LANE_DIR),); \
	$(call spare_check,$(TOP),$(SPARE_CHECK_TOP_DIR),$(if $(SPARE_EXEMPT_TOP),--exempt '$(SPARE_EXEMPT_TOP)')); \
	exit $$failed

# CASES
# Bad copies of the lane's final DEF and netlist, written by the generator in
# tests/cases/spare_check/. Each must fail with the line that the generator
# names for it.
SPARE_CASE_SOURCE ?= $(SPARE_CHECK_LANE_DIR)
SPARE_CASES_DIR ?= $(SPARE_CHECK_DIR)/cases

spare-check-cases:
	@mkdir -p $(SPARE_CASES_DIR)
	$(PYTHON_EXE) tests/cases/spare_check/generate.py $(SPARE_CASE_SOURCE)/final.def $(SPARE_CASE_SOURCE)/final.v \
	    $(CELL_LEF) $(SPARE_CASES_DIR)
	@failed=0; \
	while IFS=$$'\t' read -r name layout netlist clock expect; do \
	    log=$(SPARE_CASES_DIR)/$$name.log; \
	    if $(SPARE_CHECK) --def $$layout --netlist $$netlist --clock $$clock < /dev/null > $$log 2>&1; then \
	        echo "$$name: the check passed a bad input"; failed=1; \
	    elif line=$$(grep '^FAIL spare-check: ' $$log | grep -F -m1 -- "$$expect"); then \
	        echo "$$name: $$line"; \
	    else \
	        echo "$$name: no failure '$$expect'"; tail -5 $$log; failed=1; \
	    fi; \
	done < $(SPARE_CASES_DIR)/cases.tsv; \
	exit $$failed
