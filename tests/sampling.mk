.PHONY: sampling-cases sampling-cases-before sampling-cases-netlist

# SCHEDULER SAMPLING CASES
# A directed case of the top and two of the scheduler's unit bench. On the
# RTL of release 2.1 each case must fail on its checks, and on the RTL that
# the product ships now each must pass. The runs share their verdict rules
# with the release 1.5 cases (tests/metal.mk) and their options with the
# repair cases.
SAMPLING_TEST_DIR := $(BUILD)/sampling_tests

# bench:case
SAMPLING_DIRECTED := directed_top_tb:mask_choice
SAMPLING_UNITS := search_scheduler_tb:mask_choice search_scheduler_tb:window_length

# RELEASE 2.1 RTL
# Every patch but the sampling patch, and the grade's own for the grade.
RELEASE_21_DIR := $(BUILD)/release_2_1
RELEASE_21_SRC := $(RELEASE_21_DIR)/src
RELEASE_21_PATCHES = $(ECO_PATCH) $(METAL_PATCH) $(REPAIR_PATCH) $(if $(GRADE),$(GRADE_PATCH))

$(RELEASE_21_DIR)/src.sum: FORCE
	$(call stamp,$(RELEASE_21_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(RELEASE_21_SRC)/applied: $(RELEASE_21_DIR)/src.sum
	rm -rf $(RELEASE_21_SRC) && mkdir -p $(RELEASE_21_SRC)
	cp -r --parents $(ECO_COPIED) $(RELEASE_21_SRC)/
	for patch in $(RELEASE_21_PATCHES); do patch -s -p1 -d $(RELEASE_21_SRC) < $$patch || exit 1; done
	touch $@

# $(call sampling_lists,folder,source folder)
define sampling_lists
	$(call file_list,$(1)/directed_top_tb.f,$(call metal_top_rtl,$(2)) $(METAL_DIRECTED_BENCH))
	$(call file_list,$(1)/search_scheduler_tb.f,$(call metal_unit_sources,search_scheduler_tb,$(2)/rtl))
endef

sampling-cases-before: $(RELEASE_21_SRC)/applied
	$(call sampling_lists,$(SAMPLING_TEST_DIR)/before,$(RELEASE_21_SRC))
	$(call metal_runs,$(SAMPLING_TEST_DIR)/before,$(SIM_RTL_FLAGS) $(REPAIR_OPTIONS),$(SAMPLING_DIRECTED) $(SAMPLING_UNITS))
	$(call metal_expect,$(SAMPLING_TEST_DIR)/before,fail,$(SAMPLING_DIRECTED) $(SAMPLING_UNITS),$(RELEASE_21_SRC)/rtl)

sampling-cases: $(SHIPPED_SRC)/applied
	$(call sampling_lists,$(SAMPLING_TEST_DIR)/rtl,$(SHIPPED_SRC))
	$(call metal_runs,$(SAMPLING_TEST_DIR)/rtl,$(SIM_RTL_FLAGS) $(REPAIR_OPTIONS),$(SAMPLING_DIRECTED) $(SAMPLING_UNITS))
	$(call metal_expect,$(SAMPLING_TEST_DIR)/rtl,pass,$(SAMPLING_DIRECTED) $(SAMPLING_UNITS),$(SHIPPED_SRC)/rtl)

# The top's case on the final netlists of both levels, which are not
# prerequisites, so that a run never starts a layout.
sampling-cases-netlist:
	@for netlist in $(METAL_TOP_NETLIST) $(METAL_LANE_NETLIST); do test -f $$netlist || { echo "FAIL: no netlist $$netlist"; exit 1; }; done
	$(call file_list,$(SAMPLING_TEST_DIR)/netlist/directed_top_tb.f,$(abspath $(METAL_TOP_NETLIST) $(METAL_LANE_NETLIST)) $(METAL_DIRECTED_BENCH))
	$(call metal_runs,$(SAMPLING_TEST_DIR)/netlist,$(METAL_NETLIST_OPTIONS) $(REPAIR_OPTIONS),$(SAMPLING_DIRECTED))
	$(call metal_expect,$(SAMPLING_TEST_DIR)/netlist,pass,$(SAMPLING_DIRECTED),$(METAL_TOP_NETLIST))
