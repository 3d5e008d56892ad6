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
