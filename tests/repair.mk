.PHONY: repair-cases repair-cases-before repair-cases-netlist

# REJOIN, WATCHDOG AND PLANNER CASES
# Five directed cases of the top and one of the window planner. On the RTL
# that the product shipped before the repairs (REPAIR_BASE_SRC) every case
# must fail on its checks, and on the RTL that it ships now every case must
# pass. The runs share their verdict rules with the release 1.5 cases
# (tests/metal.mk).
REPAIR_TEST_DIR := $(BUILD)/repair_tests

# bench:case
REPAIR_DIRECTED := directed_top_tb:rejoin_dwells directed_top_tb:rejoin_fill directed_top_tb:rejoin_running \
    directed_top_tb:nomark_rejoin directed_top_tb:nomark_period
REPAIR_UNITS := window_planner_tb:sampling

# Each product runs at its own core period, and the seek watchdog's limit is
# its own number of sixteenths of FRAME_PERIOD (the specification's table of
# times counted in core cycles).
REPAIR_SEEK_SIXTEENTHS_g140 := 138
REPAIR_CORE_PERIOD_g140 = $(GRADE_CORE_PERIOD)
REPAIR_SEEK_SIXTEENTHS = $(or $(REPAIR_SEEK_SIXTEENTHS_$(GRADE)),113)
REPAIR_CORE_PERIOD = $(or $(REPAIR_CORE_PERIOD_$(GRADE)),$(BASE_CORE_PERIOD))
REPAIR_OPTIONS = +core_period=$(REPAIR_CORE_PERIOD) +seek_sixteenths=$(REPAIR_SEEK_SIXTEENTHS)

# $(call repair_lists,folder,source folder)
define repair_lists
	$(call file_list,$(1)/directed_top_tb.f,$(call metal_top_rtl,$(2)) $(METAL_DIRECTED_BENCH))
	$(call file_list,$(1)/window_planner_tb.f,$(call metal_unit_sources,window_planner_tb,$(2)/rtl))
endef

repair-cases-before: $(REPAIR_BASE_SRC)/applied
	$(call repair_lists,$(REPAIR_TEST_DIR)/before,$(REPAIR_BASE_SRC))
	$(call metal_runs,$(REPAIR_TEST_DIR)/before,$(SIM_RTL_FLAGS) $(REPAIR_OPTIONS),$(REPAIR_DIRECTED) $(REPAIR_UNITS))
	$(call metal_expect,$(REPAIR_TEST_DIR)/before,fail,$(REPAIR_DIRECTED) $(REPAIR_UNITS),$(REPAIR_BASE_SRC)/rtl)

repair-cases: $(SHIPPED_SRC)/applied
	$(call repair_lists,$(REPAIR_TEST_DIR)/rtl,$(SHIPPED_SRC))
	$(call metal_runs,$(REPAIR_TEST_DIR)/rtl,$(SIM_RTL_FLAGS) $(REPAIR_OPTIONS),$(REPAIR_DIRECTED) $(REPAIR_UNITS))
	$(call metal_expect,$(REPAIR_TEST_DIR)/rtl,pass,$(REPAIR_DIRECTED) $(REPAIR_UNITS),$(SHIPPED_SRC)/rtl)

# The top's cases on the final netlists of both levels, which are not
# prerequisites, so that a run never starts a layout.
repair-cases-netlist:
	@for netlist in $(METAL_TOP_NETLIST) $(METAL_LANE_NETLIST); do test -f $$netlist || { echo "FAIL: no netlist $$netlist"; exit 1; }; done
	$(call file_list,$(REPAIR_TEST_DIR)/netlist/directed_top_tb.f,$(abspath $(METAL_TOP_NETLIST) $(METAL_LANE_NETLIST)) $(METAL_DIRECTED_BENCH))
	$(call metal_runs,$(REPAIR_TEST_DIR)/netlist,$(METAL_NETLIST_OPTIONS) $(REPAIR_OPTIONS),$(REPAIR_DIRECTED))
	$(call metal_expect,$(REPAIR_TEST_DIR)/netlist,pass,$(REPAIR_DIRECTED),$(METAL_TOP_NETLIST))

# BROKEN COPIES
# Each patch in tests/cases/repair breaks a copy of the shipped RTL, and the
# case that its name gives (bench.case.what) must then fail on its checks.
REPAIR_CASE_PATCHES := $(wildcard tests/cases/repair/*.patch)

.PHONY: repair-cases-broken
repair-cases-broken: $(SHIPPED_SRC)/applied
	@test -n "$(REPAIR_CASE_PATCHES)" || { echo "FAIL: no patch in tests/cases/repair"; exit 1; }
	$(call repair_lists,$(REPAIR_TEST_DIR)/rtl,$(SHIPPED_SRC))
	@for patch in $(REPAIR_CASE_PATCHES); do \
	    case_name=$$(basename $$patch .patch); bench=$${case_name%%.*}; rest=$${case_name#*.}; \
	    copy=$(REPAIR_TEST_DIR)/broken/$$case_name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(SHIPPED_SRC)/rtl $$copy/ && patch -s -p1 -d $$copy < $$patch || exit 1; \
	    sed "s|$(abspath $(SHIPPED_SRC))/rtl/|$$(cd $$copy && pwd)/rtl/|" $(REPAIR_TEST_DIR)/rtl/$$bench.f > $$copy/$$bench.f || exit 1; \
	    $(call metal_run,$$copy,$(SIM_RTL_FLAGS) $(REPAIR_OPTIONS),$$bench:$${rest%%.*}); \
	    verdict=$$(awk '{print $$2}' $$copy/verdicts); \
	    if [ "$$verdict" = fail ]; then echo "$$case_name: fails, as it must"; \
	    else echo "FAIL: $$patch gives '$$verdict'"; exit 1; fi; \
	done
