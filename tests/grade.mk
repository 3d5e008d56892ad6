.PHONY: grade-units grade-units-1.5 grade-units-115 grade-units-cases

# RELEASE 2.0 DESKEW CASES
# The deskew unit at the grade's core period, with marks 16 samples apart at
# the worst phase, for a first alignment and a rejoin, and a seek of 1.8
# frames. On the 1.5 RTL every disturbed case must fail on its checks, and on
# the grade's RTL every case must pass. The plain case passes on both, and
# every case passes on the 1.5 RTL at its own period. The runs share their
# verdict rules with the release 1.5 cases (tests/metal.mk).
GRADE_SRC ?= $(BUILD)/grade/src
GRADE_BASE_SRC ?= $(METAL_SRC)
GRADE_TEST_DIR ?= $(BUILD)/grade_tests
GRADE_CORE_PERIOD := 7142
BASE_CORE_PERIOD := 8695

# bench:case
GRADE_UNIT_PLAIN := deskew_grade_tb:first_15
GRADE_UNIT_DISTURBED := deskew_grade_tb:first_16 deskew_grade_tb:rejoin_16 deskew_grade_tb:seek

# Each patch breaks a copy of the grade's RTL, and the case named after the
# bench in the patch's name must then fail.
GRADE_UNIT_PATCHES := $(wildcard tests/cases/grade_units/*.patch)

# $(call grade_unit_list,folder,source folder)
grade_unit_list = $(call file_list,$(1)/deskew_grade_tb.f,$(call metal_unit_sources,deskew_grade_tb,$(2)/rtl))

# $(call grade_top_values,source folder,file): shell text that writes the
# defines of the top's deskew window and seek limit into the file. The bench
# gives them to the unit as the top does, and a top without both fails.
grade_top_values = top=$(1)/rtl/reacq_top.sv; \
    window=$$(sed -n 's/^ *parameter int DESKEW_WINDOW_CYCLES *= *\([0-9][0-9]*\).*/\1/p' $$top); \
    seek=$$(sed -n 's/^ *parameter int SEEK_LIMIT_SIXTEENTHS *= *\([0-9][0-9]*\).*/\1/p' $$top); \
    if [ -z "$$window" ] || [ -z "$$seek" ]; then echo "FAIL: no deskew window or seek limit among the parameters of $$top"; exit 1; fi; \
    echo "$$top: deskew window $$window core cycles, seek limit $$seek sixteenths of FRAME_PERIOD"; \
    echo "$(SIM_DEFINE)DESKEW_WINDOW_CYCLES=$$window $(SIM_DEFINE)SEEK_LIMIT_SIXTEENTHS=$$seek" > $(2)

# UNIT CASES
# The 1.5 top has no such parameters, so its unit runs with its defaults.
grade-units-1.5: $(GRADE_BASE_SRC)/applied
	$(call grade_unit_list,$(GRADE_TEST_DIR)/units_1.5,$(GRADE_BASE_SRC))
	$(call metal_runs,$(GRADE_TEST_DIR)/units_1.5,$(SIM_RTL_FLAGS) +core_period=$(GRADE_CORE_PERIOD),$(GRADE_UNIT_PLAIN) $(GRADE_UNIT_DISTURBED))
	$(call metal_expect,$(GRADE_TEST_DIR)/units_1.5,pass,$(GRADE_UNIT_PLAIN),the release 1.5 RTL at $(GRADE_CORE_PERIOD) ps)
	$(call metal_expect,$(GRADE_TEST_DIR)/units_1.5,fail,$(GRADE_UNIT_DISTURBED),the release 1.5 RTL at $(GRADE_CORE_PERIOD) ps)

grade-units-115: $(GRADE_BASE_SRC)/applied
	$(call grade_unit_list,$(GRADE_TEST_DIR)/units_115,$(GRADE_BASE_SRC))
	$(call metal_runs,$(GRADE_TEST_DIR)/units_115,$(SIM_RTL_FLAGS) +core_period=$(BASE_CORE_PERIOD),$(GRADE_UNIT_PLAIN) $(GRADE_UNIT_DISTURBED))
	$(call metal_expect,$(GRADE_TEST_DIR)/units_115,pass,$(GRADE_UNIT_PLAIN) $(GRADE_UNIT_DISTURBED),the release 1.5 RTL at $(BASE_CORE_PERIOD) ps)

grade-units: $(GRADE_SRC)/applied
	$(call grade_unit_list,$(GRADE_TEST_DIR)/units,$(GRADE_SRC))
	@$(call grade_top_values,$(GRADE_SRC),$(GRADE_TEST_DIR)/units/top_values)
	$(call metal_runs,$(GRADE_TEST_DIR)/units,$(SIM_RTL_FLAGS) $$(cat $(GRADE_TEST_DIR)/units/top_values) +core_period=$(GRADE_CORE_PERIOD),$(GRADE_UNIT_PLAIN) $(GRADE_UNIT_DISTURBED))
	$(call metal_expect,$(GRADE_TEST_DIR)/units,pass,$(GRADE_UNIT_PLAIN) $(GRADE_UNIT_DISTURBED),$(GRADE_SRC)/rtl at $(GRADE_CORE_PERIOD) ps)

grade-units-cases: grade-units
	@test -n "$(GRADE_UNIT_PATCHES)" || { echo "FAIL: no patch in tests/cases/grade_units"; exit 1; }
	@for patch in $(GRADE_UNIT_PATCHES); do \
	    case_name=$$(basename $$patch .patch); bench=$${case_name%%.*}; rest=$${case_name#*.}; \
	    copy=$(GRADE_TEST_DIR)/cases/$$case_name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(GRADE_SRC)/rtl $$copy/ && patch -s -p1 -d $$copy < $$patch || exit 1; \
	    sed "s|$(abspath $(GRADE_SRC))/rtl/|$$(cd $$copy && pwd)/rtl/|" $(GRADE_TEST_DIR)/units/$$bench.f > $$copy/$$bench.f || exit 1; \
	    $(call grade_top_values,$$copy,$$copy/top_values); \
	    rm -f $$copy/verdicts; \
	    $(call metal_run,$$copy,$(SIM_RTL_FLAGS) $$(cat $$copy/top_values) +core_period=$(GRADE_CORE_PERIOD),$$bench:$${rest%%.*}); \
	    verdict=$$(awk '{print $$2}' $$copy/verdicts); \
	    if [ "$$verdict" = fail ]; then echo "$$case_name: fails, as it must"; \
	    else echo "FAIL: $$patch gives '$$verdict'"; exit 1; fi; \
	done

# DWELL SPACING
# The locked bench's workload run at the grade's period, with a monitor on
# the scheduler's dwell and cycle counts: every dwell after the first ends
# exactly 1,024 core cycles after the one before. The bench's own figure
# polls the counts and reads 1,024 plus or minus 3. The case expects 1,023
# cycles and must fail.
DWELL_DIR := $(BUILD)/dwell_spacing
DWELL_RTL = $(abspath $(RELEASE_LANE_SOURCES) $(filter-out $(RELEASE_LANE_SOURCES),$(RELEASE_TOP_SOURCES)))
DWELL_SOURCES = $(DWELL_RTL) $(abspath model/reacq_model_pkg.sv tb/reacq_tb.sv tests/dwell/dwell_monitor.sv)

# $(call dwell_run,log,options)
define dwell_run
	$(call simulation,$(DWELL_DIR)/top.f,reacq_tb --top dwell_monitor,1,$(SIM_RTL_FLAGS) $(BENCH_PERIOD) +test=workload +seed=1 $(2),$(1)); \
	    echo $$? > $(1).status; grep -E '^(FIGURE dwell|PASS|FAIL|BENCH)' $(1)
endef

.PHONY: dwell-spacing dwell-spacing-cases
dwell-spacing: $(RELEASE_SRC)/applied
	$(call file_list,$(DWELL_DIR)/top.f,$(DWELL_SOURCES))
	@$(call dwell_run,$(DWELL_DIR)/workload.log,)
	@grep -q '^PASS dwell_spacing:' $(DWELL_DIR)/workload.log && grep -q '^BENCH PASS' $(DWELL_DIR)/workload.log

dwell-spacing-cases: $(RELEASE_SRC)/applied
	$(call file_list,$(DWELL_DIR)/top.f,$(DWELL_SOURCES))
	@$(call dwell_run,$(DWELL_DIR)/case.log,+dwell_cycles=1023)
	@grep -q '^FAIL dwell_spacing: dwell' $(DWELL_DIR)/case.log || { echo "FAIL: the monitor passed dwells of 1,024 cycles against 1,023"; exit 1; }
	@echo "dwell-spacing-cases: the monitor fails on an expected spacing of 1,023 cycles, as it must"
