.PHONY: metal-units metal-units-1.4 metal-units-cases metal-directed metal-directed-1.4

# RELEASE 1.5 CASES
# On the release 1.4 RTL and netlists every disturbed case must fail on its
# checks, and on release 1.5 every case must pass. The cases without a
# disturbance pass on both.
METAL_SRC ?= $(BUILD)/metal/src
METAL_CASE_SRC ?= $(METAL_SRC)
METAL_TOP_NETLIST ?= $(BUILD)/metal/$(TOP)/final.v
METAL_LANE_NETLIST ?= $(SPARES_DIR)/$(LANE)/final.v
METAL_BASE_TOP_NETLIST ?= $(SPARES_DIR)/$(TOP)/final.v
METAL_BASE_LANE_NETLIST ?= $(SPARES_DIR)/$(LANE)/final.v
METAL_TEST_DIR := $(BUILD)/metal_tests
METAL_SEED ?= 1
METAL_RUN_TIMEOUT ?= 900

# bench:case
METAL_UNIT_PLAIN := scheduler_lanes_tb:plain result_read_tb:ordered result_read_tb:lo
METAL_UNIT_DISTURBED := scheduler_lanes_tb:align scheduler_lanes_tb:disable result_read_tb:lo_hi result_read_tb:hi
METAL_DIRECTED := directed_top_tb:align directed_top_tb:disable directed_top_tb:poll

# Each patch breaks a copy of the release 1.4 RTL, and the case named after
# the bench in the patch's name must then fail.
METAL_UNIT_PATCHES := $(wildcard tests/cases/metal_units/*.patch)

# $(call metal_unit_sources,bench,rtl folder): the bench's file list with its
# RTL taken from the folder
metal_unit_sources = $(patsubst rtl/%,$(abspath $(2))/%,$(patsubst tests/%,$(CURDIR)/tests/%,$(shell cat tests/unit/$(1).f)))

# $(call metal_top_rtl,source folder): the top's RTL with its lanes
metal_top_rtl = $(abspath $(addprefix $(1)/,$(LANE_SOURCES) $(filter-out $(LANE_SOURCES),$(TOP_SOURCES))))

METAL_DIRECTED_BENCH := $(abspath tests/directed/directed_top_tb.sv)

# $(call metal_unit_lists,folder,rtl folder)
define metal_unit_lists
	$(call file_list,$(1)/scheduler_lanes_tb.f,$(call metal_unit_sources,scheduler_lanes_tb,$(2)))
	$(call file_list,$(1)/result_read_tb.f,$(call metal_unit_sources,result_read_tb,$(2)))
endef

# $(call metal_run,folder,options,bench:case): shell text that runs one case
# with the list folder/bench.f and adds its verdict line to folder/verdicts.
# A case passes when the run ends well with the bench's PASS line. It fails
# when the bench gave its FAIL line and at least one check failed, and a run
# with neither, such as a build error, a crash or a time-out, is broken. The
# failing lines go to folder/failing.txt.
define metal_run
	run=$(3); bench=$${run%%:*}; name=$${run#*:}; log=$(1)/$$bench.$$name.log; start=$$(date +%s); \
	timeout $(METAL_RUN_TIMEOUT) $(call simulation,$(1)/$$bench.f,$$bench,$(METAL_SEED),$(2) +case=$$name,$$log); \
	status=$$?; \
	echo "$$bench $$name ($$(( $$(date +%s) - start )) s):"; \
	grep -E "^FAIL $$name [a-z_]+ " $$log | sed "s|^|$$bench |" >> $(1)/failing.txt; \
	grep -E '^FAIL ' $$log | head -12 | sed 's/^/    /'; \
	if [ $$status -eq 0 ] && grep -q "^PASS $$bench $$name\$$" $$log && ! grep -q '^FAIL ' $$log; then \
	    echo "$$run pass" >> $(1)/verdicts; \
	elif [ $$status -ne 124 ] && grep -q "^FAIL $$bench $$name: [0-9]* checks failed" $$log && grep -q -E "^FAIL $$name [a-z_]+ " $$log; then \
	    echo "$$run fail" >> $(1)/verdicts; \
	else \
	    echo "$$run broken" >> $(1)/verdicts; echo "    no verdict (exit $$status), see $$log"; tail -5 $$log | sed 's/^/    /'; \
	fi
endef

# $(call metal_runs,folder,options,bench:case ...)
define metal_runs
	@rm -f $(1)/verdicts $(1)/failing.txt
	@for item in $(3); do $(call metal_run,$(1),$(2),$$item); done
endef

# $(call metal_expect,folder,verdict,bench:case ...,design)
define metal_expect
	@status=0; for run in $(3); do \
	    verdict=$$(awk -v run=$$run '$$1 == run {print $$2}' $(1)/verdicts); \
	    if [ "$$verdict" = $(2) ]; then echo "$$run: $(2) on $(4), as expected"; \
	    else echo "FAIL: $$run gives '$$verdict' on $(4), where it must $(2)"; status=1; fi; \
	done; exit $$status
endef

# UNIT CASES
metal-units-1.4: $(ECO_SRC)/applied
	$(call metal_unit_lists,$(METAL_TEST_DIR)/units_1.4,$(ECO_SRC)/rtl)
	$(call metal_runs,$(METAL_TEST_DIR)/units_1.4,$(SIM_RTL_FLAGS),$(METAL_UNIT_PLAIN) $(METAL_UNIT_DISTURBED))
	$(call metal_expect,$(METAL_TEST_DIR)/units_1.4,pass,$(METAL_UNIT_PLAIN),the release 1.4 RTL)
	$(call metal_expect,$(METAL_TEST_DIR)/units_1.4,fail,$(METAL_UNIT_DISTURBED),the release 1.4 RTL)

metal-units: $(METAL_CASE_SRC)/applied
	$(call metal_unit_lists,$(METAL_TEST_DIR)/units,$(METAL_CASE_SRC)/rtl)
	$(call metal_runs,$(METAL_TEST_DIR)/units,$(SIM_RTL_FLAGS),$(METAL_UNIT_PLAIN) $(METAL_UNIT_DISTURBED))
	$(call metal_expect,$(METAL_TEST_DIR)/units,pass,$(METAL_UNIT_PLAIN) $(METAL_UNIT_DISTURBED),$(METAL_CASE_SRC)/rtl)

metal-units-cases: metal-units-1.4
	@test -n "$(METAL_UNIT_PATCHES)" || { echo "FAIL: no patch in tests/cases/metal_units"; exit 1; }
	@for patch in $(METAL_UNIT_PATCHES); do \
	    case_name=$$(basename $$patch .patch); bench=$${case_name%%.*}; rest=$${case_name#*.}; \
	    copy=$(METAL_TEST_DIR)/cases/$$case_name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO_SRC)/rtl $$copy/ && patch -s -p1 -d $$copy < $$patch || exit 1; \
	    sed "s|$(abspath $(ECO_SRC))/rtl/|$$(cd $$copy && pwd)/rtl/|" $(METAL_TEST_DIR)/units_1.4/$$bench.f > $$copy/$$bench.f || exit 1; \
	    rm -f $$copy/verdicts; \
	    $(call metal_run,$$copy,$(SIM_RTL_FLAGS),$$bench:$${rest%%.*}); \
	    verdict=$$(awk '{print $$2}' $$copy/verdicts); \
	    if [ "$$verdict" = fail ]; then echo "$$case_name: fails, as it must"; \
	    else echo "FAIL: $$patch gives '$$verdict'"; exit 1; fi; \
	done

# DIRECTED TOP RUNS
# The RTL runs read the release's sources, and the netlist runs each
# level's final netlist with the kit's cell models, without the cells'
# specify blocks and from a random cell state. The netlists are not
# prerequisites, so that a run never starts a layout.
METAL_NETLIST_OPTIONS = $(SIM_NETLIST_FLAGS) $(SIM_DEFINE)NETLIST $(call random_cell_start,$(METAL_SEED))

metal-directed-1.4: $(ECO_SRC)/applied
	$(call file_list,$(METAL_TEST_DIR)/directed_1.4_rtl/directed_top_tb.f,$(call metal_top_rtl,$(ECO_SRC)) $(METAL_DIRECTED_BENCH))
	$(call metal_runs,$(METAL_TEST_DIR)/directed_1.4_rtl,$(SIM_RTL_FLAGS),$(METAL_DIRECTED))
	@for netlist in $(METAL_BASE_TOP_NETLIST) $(METAL_BASE_LANE_NETLIST); do test -f $$netlist || { echo "FAIL: no netlist $$netlist"; exit 1; }; done
	$(call file_list,$(METAL_TEST_DIR)/directed_1.4_netlist/directed_top_tb.f,$(abspath $(METAL_BASE_TOP_NETLIST) $(METAL_BASE_LANE_NETLIST)) $(METAL_DIRECTED_BENCH))
	$(call metal_runs,$(METAL_TEST_DIR)/directed_1.4_netlist,$(METAL_NETLIST_OPTIONS),$(METAL_DIRECTED))
	$(call metal_expect,$(METAL_TEST_DIR)/directed_1.4_rtl,fail,$(METAL_DIRECTED),the release 1.4 RTL)
	$(call metal_expect,$(METAL_TEST_DIR)/directed_1.4_netlist,fail,$(METAL_DIRECTED),$(METAL_BASE_TOP_NETLIST))

metal-directed: $(METAL_CASE_SRC)/applied
	$(call file_list,$(METAL_TEST_DIR)/directed_rtl/directed_top_tb.f,$(call metal_top_rtl,$(METAL_CASE_SRC)) $(METAL_DIRECTED_BENCH))
	$(call metal_runs,$(METAL_TEST_DIR)/directed_rtl,$(SIM_RTL_FLAGS),$(METAL_DIRECTED))
	@for netlist in $(METAL_TOP_NETLIST) $(METAL_LANE_NETLIST); do test -f $$netlist || { echo "FAIL: no netlist $$netlist"; exit 1; }; done
	$(call file_list,$(METAL_TEST_DIR)/directed_netlist/directed_top_tb.f,$(abspath $(METAL_TOP_NETLIST) $(METAL_LANE_NETLIST)) $(METAL_DIRECTED_BENCH))
	$(call metal_runs,$(METAL_TEST_DIR)/directed_netlist,$(METAL_NETLIST_OPTIONS),$(METAL_DIRECTED))
	$(call metal_expect,$(METAL_TEST_DIR)/directed_rtl,pass,$(METAL_DIRECTED),$(METAL_CASE_SRC)/rtl)
	$(call metal_expect,$(METAL_TEST_DIR)/directed_netlist,pass,$(METAL_DIRECTED),$(METAL_TOP_NETLIST))
