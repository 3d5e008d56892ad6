.PHONY: spare-check spare-check-cases spare-check-metal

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
	$(call spare_check,$(TOP),$(SPARE_CHECK_TOP_DIR),$(if $(SPARE_EXEMPT_TOP),--exempt '$(SPARE_EXEMPT_TOP)') $(SPARE_CHECK_OPTIONS_$(TOP))); \
	exit $$failed

# METAL ECO
# The top after the 1.5 metal ECO, read with the ECO's list of the spares
# that it connects (instance, master, group, fault, pins).
METAL_TOP_DEF ?= $(BUILD)/metal/$(TOP)/final.def
METAL_TOP_NETLIST ?= $(BUILD)/metal/$(TOP)/final.v
METAL_SPARES_USED ?= $(BUILD)/metal/$(TOP)/spares_used.tsv
METAL_SPARE_CHECK_DIR ?= $(BUILD)/metal/spare_check

spare-check-metal:
	@mkdir -p $(METAL_SPARE_CHECK_DIR)
	@$(SPARE_CHECK) --def $(METAL_TOP_DEF) --netlist $(METAL_TOP_NETLIST) --clock $(SPARE_CLOCK) \
	    --used $(METAL_SPARES_USED) --list $(METAL_SPARE_CHECK_DIR)/$(TOP)_spares.tsv \
	    $(if $(SPARE_EXEMPT_TOP),--exempt '$(SPARE_EXEMPT_TOP)') $(SPARE_CHECK_OPTIONS_$(TOP)) < /dev/null | tee $(METAL_SPARE_CHECK_DIR)/$(TOP).rpt

# CASES
# Bad copies of the lane's final DEF and netlist, written by the generator in
# tests/cases/spare_check/. Each must fail with the line that the generator
# names for it. The cases of a metal ECO also take a list of used spares, and
# the one whose list is right must pass.
SPARE_CASE_SOURCE ?= $(SPARE_CHECK_LANE_DIR)
SPARE_CASES_DIR ?= $(SPARE_CHECK_DIR)/cases

spare-check-cases:
	@mkdir -p $(SPARE_CASES_DIR)
	$(PYTHON_EXE) tests/cases/spare_check/generate.py $(SPARE_CASE_SOURCE)/final.def $(SPARE_CASE_SOURCE)/final.v \
	    $(CELL_LEF) $(SPARE_CASES_DIR)
	@failed=0; \
	while IFS=$$'\t' read -r name layout netlist clock expect used; do \
	    log=$(SPARE_CASES_DIR)/$$name.log; \
	    options=$$([ "$$used" = - ] || echo "--used $$used"); \
	    if $(SPARE_CHECK) --def $$layout --netlist $$netlist --clock $$clock $$options < /dev/null > $$log 2>&1; then \
	        if [ "$$expect" = PASS ]; then \
	            echo "$$name: $$(grep -m1 '^PASS spare-check: ' $$log)"; \
	        else \
	            echo "$$name: the check passed a bad input"; failed=1; \
	        fi; \
	    elif [ "$$expect" = PASS ]; then \
	        echo "$$name: the check failed a good input"; grep '^FAIL spare-check: ' $$log | head -5; failed=1; \
	    elif line=$$(grep '^FAIL spare-check: ' $$log | grep -F -m1 -- "$$expect"); then \
	        echo "$$name: $$line"; \
	    else \
	        echo "$$name: no failure '$$expect'"; tail -5 $$log; failed=1; \
	    fi; \
	done < $(SPARE_CASES_DIR)/cases.tsv; \
	exit $$failed
