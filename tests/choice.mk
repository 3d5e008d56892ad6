.PHONY: choice-cases choice-cases-before choice-cases-netlist

# STOPPED CHOICE CASES
# A directed case of the top and one of the scheduler's unit bench. On the
# RTL of release 2.2 each case must fail on its checks, and on the RTL that
# the product ships now each must pass. The runs share their verdict rules
# with the release 1.5 cases (tests/metal.mk) and their options with the
# repair cases.
CHOICE_TEST_DIR := $(BUILD)/choice_tests

# bench:case
CHOICE_DIRECTED := directed_top_tb:choice_stop
CHOICE_UNITS := search_scheduler_tb:choice_stop

# RELEASE 2.2 RTL
# Every patch but the choice patch, and the grade's own for the grade.
RELEASE_22_DIR := $(BUILD)/release_2_2
RELEASE_22_SRC := $(RELEASE_22_DIR)/src
RELEASE_22_PATCHES = $(filter-out $(CHOICE_PATCH),$(REPAIR_PATCHES)) $(if $(GRADE),$(GRADE_PATCH))

$(RELEASE_22_DIR)/src.sum: FORCE
	$(call stamp,$(RELEASE_22_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(RELEASE_22_SRC)/applied: $(RELEASE_22_DIR)/src.sum
	rm -rf $(RELEASE_22_SRC) && mkdir -p $(RELEASE_22_SRC)
	cp -r --parents $(ECO_COPIED) $(RELEASE_22_SRC)/
	for patch in $(RELEASE_22_PATCHES); do patch -s -p1 -d $(RELEASE_22_SRC) < $$patch || exit 1; done
	touch $@

# $(call choice_lists,folder,source folder)
define choice_lists
	$(call file_list,$(1)/directed_top_tb.f,$(call metal_top_rtl,$(2)) $(METAL_DIRECTED_BENCH))
	$(call file_list,$(1)/search_scheduler_tb.f,$(call metal_unit_sources,search_scheduler_tb,$(2)/rtl))
endef

choice-cases-before: $(RELEASE_22_SRC)/applied
	$(call choice_lists,$(CHOICE_TEST_DIR)/before,$(RELEASE_22_SRC))
	$(call metal_runs,$(CHOICE_TEST_DIR)/before,$(SIM_RTL_FLAGS) $(REPAIR_OPTIONS),$(CHOICE_DIRECTED) $(CHOICE_UNITS))
	$(call metal_expect,$(CHOICE_TEST_DIR)/before,fail,$(CHOICE_DIRECTED) $(CHOICE_UNITS),$(RELEASE_22_SRC)/rtl)

choice-cases: $(SHIPPED_SRC)/applied
	$(call choice_lists,$(CHOICE_TEST_DIR)/rtl,$(SHIPPED_SRC))
	$(call metal_runs,$(CHOICE_TEST_DIR)/rtl,$(SIM_RTL_FLAGS) $(REPAIR_OPTIONS),$(CHOICE_DIRECTED) $(CHOICE_UNITS))
	$(call metal_expect,$(CHOICE_TEST_DIR)/rtl,pass,$(CHOICE_DIRECTED) $(CHOICE_UNITS),$(SHIPPED_SRC)/rtl)

# The top's case on the final netlists of both levels, which are not
# prerequisites, so that a run never starts a layout.
choice-cases-netlist:
	@for netlist in $(METAL_TOP_NETLIST) $(METAL_LANE_NETLIST); do test -f $$netlist || { echo "FAIL: no netlist $$netlist"; exit 1; }; done
	$(call file_list,$(CHOICE_TEST_DIR)/netlist/directed_top_tb.f,$(abspath $(METAL_TOP_NETLIST) $(METAL_LANE_NETLIST)) $(METAL_DIRECTED_BENCH))
	$(call metal_runs,$(CHOICE_TEST_DIR)/netlist,$(METAL_NETLIST_OPTIONS) $(REPAIR_OPTIONS),$(CHOICE_DIRECTED))
	$(call metal_expect,$(CHOICE_TEST_DIR)/netlist,pass,$(CHOICE_DIRECTED),$(METAL_TOP_NETLIST))
