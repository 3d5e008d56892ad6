.PHONY: unit-tests

BUILD ?= build
UNIT_DIR := $(BUILD)/units
UNIT_THREADS ?= 4
UNIT_BUILD_TIMEOUT ?= 600
UNIT_RUN_TIMEOUT ?= 300
VERILATOR ?= verilator
UNIT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# COMPILER SETTINGS
# Each build is compiled on one thread, as one C++ file and without
# optimization, because compiling takes far longer than any of the runs.
UNIT_FLAGS := --binary --timing --assert -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS VM_PARALLEL_BUILDS=0 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0

# KIT MODELS
UNIT_MACROS_partial_buffer_tb := 2P_256x32 2P_512x32
UNIT_MACROS_search_back_tb := 2P_256x16 2P_512x16
UNIT_MACROS_snapshot_tb := 1P_512x32
UNIT_MACROS_result_queue_tb := 1P_64x64
UNIT_MACROS_satellite_store_tb := 1P_256x64
UNIT_MACROS_aiding_reset_tb := 1P_256x64

unit_core_1P := RM_IHPSG13_1P_core_behavioral_bm_bist.v
unit_core_2P := RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call unit_models,testbench)
unit_models = $(if $(UNIT_MACROS_$(1)),-DFUNCTIONAL \
    $(foreach macro,$(UNIT_MACROS_$(1)),$(UNIT_SRAM_MODELS)/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
    $(foreach port,1P 2P,$(if $(filter $(port)_%,$(UNIT_MACROS_$(1))),$(UNIT_SRAM_MODELS)/$(unit_core_$(port)))))

# The transform's reference loops take minutes to compile when unrolled.
UNIT_OPTIONS_search_back_tb := --unroll-count 4

# BUILD AND RUN
# A build that fails leaves no binary, so each of its runs reports FAIL. A
# run passes only when it exits 0 within its time, prints the testbench's
# own verdict, and prints no error or failure count.
UNIT_PASS := '^(PASS|[1-9][0-9]* passed, 0 failed)'
UNIT_ERROR := '^(%Error|%Fatal|ERROR|FAIL|[0-9]+ passed, [1-9][0-9]* failed)'

# $(call unit_build,build,testbench,options)
# The benches read the RTL that the product ships: release 1.5 with the reset
# and metal patches, the grade with its own patch as well.
UNIT_RTL_DIR ?= $(SHIPPED_SRC)/rtl
define unit_build
$(UNIT_DIR)/$(1)/V$(2): tests/unit/$(2).f $(shell cat tests/unit/$(2).f 2>/dev/null) tests/units.mk $(patsubst %/rtl,%/applied,$(UNIT_RTL_DIR))
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@sed 's|^rtl/|$(UNIT_RTL_DIR)/|' tests/unit/$(2).f > $$(@D)/sources.f
	@timeout $(UNIT_BUILD_TIMEOUT) $(VERILATOR) $(UNIT_FLAGS) $(UNIT_OPTIONS_$(2)) $(call unit_models,$(2)) $(3) \
	    --top-module $(2) -Mdir $$(@D) -f $$(@D)/sources.f > $(UNIT_DIR)/$(1).build.log 2>&1 \
	    || { echo "build failed or timed out" >> $(UNIT_DIR)/$(1).build.log; rm -f $$@; }

endef

# $(call unit_run,run,build,testbench,plusargs)
define unit_run
UNIT_RESULTS += $(UNIT_DIR)/$(1).result
$(UNIT_DIR)/$(1).result: $(UNIT_DIR)/$(2)/V$(3)
	@log=$(UNIT_DIR)/$(1).log; \
	if [ ! -x $$< ]; then \
	    verdict="FAIL $(1): not built, see $(UNIT_DIR)/$(2).build.log"; \
	else \
	    start=$$$$(date +%s%N); \
	    timeout $(UNIT_RUN_TIMEOUT) $$< $(4) > $$$$log 2>&1; status=$$$$?; \
	    tenths=$$$$(( ($$$$(date +%s%N) - start) / 100000000 )); \
	    if [ $$$$status -eq 124 ]; then verdict="FAIL $(1): timed out after $(UNIT_RUN_TIMEOUT) s"; \
	    elif [ $$$$status -ne 0 ]; then verdict="FAIL $(1): exit $$$$status, $$$$(grep -m1 -E $(UNIT_ERROR) $$$$log)"; \
	    elif grep -q -E $(UNIT_ERROR) $$$$log; then verdict="FAIL $(1): $$$$(grep -m1 -E $(UNIT_ERROR) $$$$log)"; \
	    elif ! grep -q -E $(UNIT_PASS) $$$$log; then verdict="FAIL $(1): no verdict, see $$$$log"; \
	    else verdict="PASS $(1) ($$$$((tenths / 10)).$$$$((tenths % 10)) s)"; fi; \
	fi; \
	echo "$$$$verdict" | tee $$@

endef

# $(call unit_single,testbench,plusargs)
unit_single = $(call unit_build,$(1),$(1),)$(call unit_run,$(1),$(1),$(1),$(2))

# $(call unit_seeds,testbench,seeds)
unit_seeds = $(call unit_build,$(1),$(1),)$(foreach seed,$(2),$(call unit_run,$(1)_seed$(seed),$(1),$(1),+seed=$(seed)))

# $(call unit_hypotheses,testbench,HYPOTHESES,seeds)
unit_hypotheses = $(foreach seed,$(3),$(call unit_build,$(1)_h$(2)_seed$(seed),$(1),-GHYPOTHESES=$(2) -GSEED=$(seed)) \
    $(call unit_run,$(1)_h$(2)_seed$(seed),$(1)_h$(2)_seed$(seed),$(1),))

# LANE SEARCH
# Seeds are parameters here, so every seed is a build of its own.
UNIT_RESULTS :=
$(eval $(call unit_hypotheses,partial_buffer_tb,12,1 2 3))
$(foreach hypotheses,8 16 24,$(eval $(call unit_hypotheses,partial_buffer_tb,$(hypotheses),1 2 3 4 5)))
$(foreach hypotheses,9 13 20 23,$(eval $(call unit_hypotheses,partial_buffer_tb,$(hypotheses),1 2)))
$(foreach hypotheses,12 8 16 24,$(eval $(call unit_hypotheses,search_back_tb,$(hypotheses),1)))

# LANE ALIGNMENT AND SNAPSHOT
$(eval $(call unit_seeds,elastic_read_tb,$(shell seq 1 30)))
$(eval $(call unit_build,deskew_control_tb,deskew_control_tb,))
$(foreach case,0 1 2 3 4 5,$(foreach seed,1 2 3 4 5 6 7 8, \
    $(eval $(call unit_run,deskew_control_tb_case$(case)_seed$(seed),deskew_control_tb,deskew_control_tb,+case=$(case) +seed=$(seed)))))
$(eval $(call unit_seeds,snapshot_tb,1 2 3 4 5))

# TOP CONTROL
$(foreach testbench,axi_regs_tb config_copy_tb result_queue_tb satellite_store_tb aiding_reset_tb window_planner_tb search_scheduler_tb, \
    $(eval $(call unit_single,$(testbench),)))
$(eval $(call unit_seeds,handover_tb,1 2 3 4 5 6 7 8 9 10))
$(eval $(call unit_seeds,peak_select_tb,1 2 3 4 5))

.PHONY: $(UNIT_RESULTS)

# SUMMARY
# The runs go in a make of their own, so that the thread count holds
# whatever -j the caller gave. A run that left no result counts as failed.
unit-tests:
	@command -v $(VERILATOR) > /dev/null || { echo "FAIL: no $(VERILATOR) on the path"; exit 1; }
	@test -f $(UNIT_SRAM_MODELS)/$(unit_core_1P) || { echo "FAIL: no SRAM models in $(UNIT_SRAM_MODELS)"; exit 1; }
	@mkdir -p $(UNIT_DIR) && rm -f $(UNIT_DIR)/*.result
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) -j $(UNIT_THREADS) $(UNIT_RESULTS) \
	    || echo "FAIL: the unit runs stopped early"
	@passed=$$(cat $(UNIT_RESULTS) 2> /dev/null | grep -c '^PASS'); \
	failed=$$(( $(words $(UNIT_RESULTS)) - passed )); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# BAD INPUTS
# Each patch breaks a copy of the shipped RTL, and the bench named at the
# start of the patch's name must then fail.
UNIT_CASE_PATCHES := $(wildcard tests/cases/unit_benches/*.patch)
rparen := )

.PHONY: unit-bench-cases
unit-bench-cases: $(patsubst %/rtl,%/applied,$(UNIT_RTL_DIR))
	@test -n "$(UNIT_CASE_PATCHES)" || { echo "FAIL: no patch in tests/cases/unit_benches"; exit 1; }
	@for patch in $(UNIT_CASE_PATCHES); do \
	    name=$$(basename $$patch .patch); bench=$${name%%.*}; copy=$(UNIT_DIR)/cases/$$name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(UNIT_RTL_DIR) $$copy/ && patch -s -p1 -d $$copy < $$patch || exit 1; \
	    sed "s|^rtl/|$$copy/rtl/|" tests/unit/$$bench.f > $$copy/sources.f; \
	    case $$bench in \
	        $(foreach bench,$(patsubst UNIT_MACROS_%,%,$(filter UNIT_MACROS_%,$(.VARIABLES))),$(bench)$(rparen) models="$(call unit_models,$(bench))";;) \
	        *) models="";; \
	    esac; \
	    timeout $(UNIT_BUILD_TIMEOUT) $(VERILATOR) $(UNIT_FLAGS) $$models --top-module $$bench -Mdir $$copy/obj -f $$copy/sources.f \
	        > $$copy/build.log 2>&1 || { tail -5 $$copy/build.log; echo "FAIL: $$name did not build"; exit 1; }; \
	    timeout $(UNIT_RUN_TIMEOUT) $$copy/obj/V$$bench > $$copy/run.log 2>&1; status=$$?; \
	    if [ $$status -ne 124 ] && { [ $$status -ne 0 ] || grep -q -E $(UNIT_ERROR) $$copy/run.log; }; then \
	        echo "$$name: fails, as it must"; grep -m2 -E '^(FAIL|%Error)' $$copy/run.log | sed 's/^/    /'; \
	    else echo "FAIL: $$bench passed or timed out on $$patch (exit $$status)"; exit 1; fi; \
	done
