.PHONY: dwell-figure dwell-figure-rtl dwell-figure-netlist dwell-figure-cases dwell-figure-2.0 \
        dwell-spacing dwell-spacing-cases

# THROUGHPUT
# The target is one dwell every 1,024 core cycles. The testbench's workload
# figure is the largest spacing between the irq rises of the ten pushes of
# its sustained search. irq is a ctl_clk register, so each spacing is good to
# one core cycle, and the scheduler monitor checks every dwell exactly on the
# RTL. Each run is the workload with seed 1 on the product's shipped RTL or
# final netlists, at the core periods below.
DWELL_DIR := $(BUILD)/dwell
DWELL_PERIODS ?= 7.0 7.142 8.0 8.695
DWELL_SPACING_PERIODS ?= 7.142 8.695
DWELL_JOBS ?= 4
DWELL_LIMITS := signoff/$(TOP)$(if $(GRADE),_$(GRADE)).limits.toml
DWELL_BENCH = $(abspath model/reacq_model_pkg.sv tb/reacq_tb.sv)
DWELL_RTL = $(call metal_top_rtl,$(SHIPPED_SRC))
DWELL_NETLISTS = $(abspath $(TOP_FINAL).v $(LANE_FINAL).v)
DWELL_MONITOR := $(abspath tests/dwell/dwell_monitor.sv)

# Broken copies of the shipped RTL. In the long copy every dwell takes 1,025
# cycles. The lane cannot run a dwell of 1,023 cycles, so the short copy
# delays its pushes by a count that falls one cycle a dwell. In the late copy
# dwell 6 starts one cycle late.
DWELL_LONG := tests/cases/dwell/every_dwell_long.patch
DWELL_SHORT := tests/cases/dwell/pushes_short.patch
DWELL_LATE := tests/cases/dwell/one_dwell_late.patch

# The workload figure of release 2.0's testbench, for the record.
DWELL_BENCH_2.0 := c76e86e

# the goal's bound from the locked limits
dwell_goal = goal=$$(awk '/^\[\[goal\]\]/ {in_goal = 0} /^figure *= *"bench_dwell_cycles"/ {in_goal = 1} \
	in_goal && /^max *=/ {print $$3; exit}' $(DWELL_LIMITS)); \
	test -n "$$goal" || { echo "FAIL: no bench_dwell_cycles goal in $(DWELL_LIMITS)"; exit 1; }

# $(call dwell_copy,folder,patch): the shipped RTL, patched
define dwell_copy
	rm -rf $(1) && mkdir -p $(1) && cp -r $(SHIPPED_SRC)/rtl $(1)/ && patch -s -p1 -d $(1) < $(2)
endef

# $(call dwell_list,list,sources)
dwell_list = $(call file_list,$(1),$(2))

# $(call dwell_workload,list,tops,options,period,log)
dwell_workload = $(call simulation,$(1),$(2),1,$(3) +period_ns=$(4) +test=workload +seed=1,$(5))

# $(call dwell_result,log,name,period,expectation): one line for the run
# and its verdict against the goal. pass: the bench passes and the figure
# meets the goal. fail: a figure that misses the goal.
define dwell_result
	$(dwell_goal); log=$(1); \
	figure=$$(awk '/^FIGURE dwell_cycles / {print $$3}' $$log); bench=$$(grep -m1 -E '^BENCH (PASS|FAIL)' $$log | cut -c1-10); \
	if [ -z "$$figure" ]; then result="no figure"; elif [ $$figure -le $$goal ]; then result="meets the goal"; else result="misses the goal"; fi; \
	line="$(2) at $(3) ns: dwell_cycles $${figure:--}, goal at most $$goal, $$result, $${bench:-no verdict}"; \
	case "$(4)" in \
	    pass) if [ "$$result" = "meets the goal" ] && [ "$$bench" = "BENCH PASS" ]; then echo "PASS $$line"; else echo "FAIL $$line, see $$log"; fi ;; \
	    fail) if [ "$$result" = "misses the goal" ]; then echo "PASS $$line, as it must"; else echo "FAIL $$line, where it must miss it, see $$log"; fi ;; \
	    meet) if [ "$$result" = "meets the goal" ]; then echo "PASS $$line, as it must"; else echo "FAIL $$line, where it must meet it, see $$log"; fi ;; \
	    *) echo "RECORD $$line" ;; \
	esac
endef

# $(call dwell_rule,name,list,options,period,expectation,tops)
define dwell_rule
DWELL_RESULTS_$(1) += $(DWELL_DIR)/$(1)/$(4).result
$(DWELL_DIR)/$(1)/$(4).result: FORCE
	@mkdir -p $$(@D)
	@$$(call dwell_workload,$(DWELL_DIR)/$(2),$(or $(6),reacq_tb),$(3),$(4),$$(@:.result=.log)); \
	    echo $$$$? > $$(@:.result=.status); \
	    { $$(call dwell_result,$$(@:.result=.log),$(1),$(4),$(5)); } > $$@; cat $$@

endef

DWELL_RTL_OPTIONS = $(SIM_RTL_FLAGS)
DWELL_NETLIST_OPTIONS = $(SIM_NETLIST_FLAGS) $(SIM_DEFINE)NETLIST
$(foreach period,$(DWELL_PERIODS), \
    $(eval $(call dwell_rule,rtl,rtl.f,$(DWELL_RTL_OPTIONS),$(period),pass)) \
    $(eval $(call dwell_rule,netlist,netlist.f,$(DWELL_NETLIST_OPTIONS),$(period),pass)) \
    $(eval $(call dwell_rule,long,long/rtl.f,$(DWELL_RTL_OPTIONS),$(period),fail)) \
    $(eval $(call dwell_rule,short,short/rtl.f,$(DWELL_RTL_OPTIONS),$(period),meet)) \
    $(eval $(call dwell_rule,bench_2.0,bench_2.0/rtl.f,$(DWELL_RTL_OPTIONS),$(period),record)) \
    $(eval $(call dwell_rule,bench_2.0_long,bench_2.0/long.f,$(DWELL_RTL_OPTIONS),$(period),record)))
$(foreach period,$(DWELL_SPACING_PERIODS), \
    $(eval $(call dwell_rule,spacing,spacing.f,$(DWELL_RTL_OPTIONS),$(period),spacing,reacq_tb --top dwell_monitor)) \
    $(eval $(call dwell_rule,spacing_late,late/spacing.f,$(DWELL_RTL_OPTIONS),$(period),spacing,reacq_tb --top dwell_monitor)) \
    $(eval $(call dwell_rule,spacing_expect,spacing.f,$(DWELL_RTL_OPTIONS) +dwell_cycles=1023,$(period),spacing,reacq_tb --top dwell_monitor)))

# $(call dwell_runs,results): runs them in a make of their own, so that
# DWELL_JOBS holds whatever -j the caller gave, and fails unless every
# result line passed
define dwell_runs
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(DWELL_JOBS) $(1) || { echo "FAIL: a run stopped early"; exit 1; }
	@for result in $(1); do test -s $$result || { echo "FAIL: no result in $$result"; exit 1; }; done
	@failed=$$(cat $(1) | grep -v -c '^PASS'); echo "$$(cat $(1) | grep -c '^PASS') of $(words $(1)) runs as expected"; test $$failed -eq 0
endef

# FIGURE
dwell-figure: dwell-figure-rtl dwell-figure-netlist

dwell-figure-rtl: $(SHIPPED_SRC)/applied
	$(call dwell_list,$(DWELL_DIR)/rtl.f,$(DWELL_RTL) $(DWELL_BENCH))
	$(call dwell_runs,$(DWELL_RESULTS_rtl))

# The netlists are not prerequisites, so that a run never starts a layout.
dwell-figure-netlist:
	@for netlist in $(DWELL_NETLISTS); do test -f $$netlist || { echo "FAIL: no netlist $$netlist"; exit 1; }; done
	$(call dwell_list,$(DWELL_DIR)/netlist.f,$(DWELL_NETLISTS) $(DWELL_BENCH))
	$(call dwell_runs,$(DWELL_RESULTS_netlist))

# The long copy must miss the goal at every period and the short copy meet it.
dwell-figure-cases: $(SHIPPED_SRC)/applied
	@$(call dwell_copy,$(DWELL_DIR)/long,$(DWELL_LONG))
	@$(call dwell_copy,$(DWELL_DIR)/short,$(DWELL_SHORT))
	$(call dwell_list,$(DWELL_DIR)/long/rtl.f,$(call metal_top_rtl,$(DWELL_DIR)/long) $(DWELL_BENCH))
	$(call dwell_list,$(DWELL_DIR)/short/rtl.f,$(call metal_top_rtl,$(DWELL_DIR)/short) $(DWELL_BENCH))
	$(call dwell_runs,$(DWELL_RESULTS_long) $(DWELL_RESULTS_short))

# Release 2.0's testbench, taken from the repository's history, on the
# shipped RTL and on the long copy. It prints its figures and judges none.
dwell-figure-2.0: $(SHIPPED_SRC)/applied
	@mkdir -p $(DWELL_DIR)/bench_2.0
	git show $(DWELL_BENCH_2.0):tb/reacq_tb.sv > $(DWELL_DIR)/bench_2.0/reacq_tb.sv
	git show $(DWELL_BENCH_2.0):tb/directed_cases.svh > $(DWELL_DIR)/bench_2.0/directed_cases.svh
	@$(call dwell_copy,$(DWELL_DIR)/long,$(DWELL_LONG))
	$(call dwell_list,$(DWELL_DIR)/bench_2.0/rtl.f,$(DWELL_RTL) $(abspath model/reacq_model_pkg.sv $(DWELL_DIR)/bench_2.0/reacq_tb.sv))
	$(call dwell_list,$(DWELL_DIR)/bench_2.0/long.f,$(call metal_top_rtl,$(DWELL_DIR)/long) $(abspath model/reacq_model_pkg.sv $(DWELL_DIR)/bench_2.0/reacq_tb.sv))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(DWELL_JOBS) $(DWELL_RESULTS_bench_2.0) $(DWELL_RESULTS_bench_2.0_long)

# SCHEDULER MONITOR
# Every dwell after the first ends exactly 1,024 cycles after the one before,
# in the scheduler's own cycle count. The monitor must fail on the late copy
# and on an expected spacing of 1,023 cycles.
# $(call spacing_verdicts,results,pattern,message)
define spacing_verdicts
	@for result in $(1); do \
	    log=$${result%.result}.log; status=$$(cat $${result%.result}.status); \
	    if $(2); then echo "PASS $$log: $(3)"; else echo "FAIL $$log: $(3) not seen (exit $$status)"; grep -E '^(FAIL|BENCH)' $$log | head -5; exit 1; fi; \
	    grep -E '^(PASS|FAIL) dwell_spacing' $$log | head -3 | sed 's/^/    /'; \
	done
endef

dwell-spacing: $(SHIPPED_SRC)/applied
	$(call dwell_list,$(DWELL_DIR)/spacing.f,$(DWELL_RTL) $(DWELL_BENCH) $(DWELL_MONITOR))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(DWELL_JOBS) $(DWELL_RESULTS_spacing)
	$(call spacing_verdicts,$(DWELL_RESULTS_spacing),[ $$status = 0 ] && grep -q '^PASS dwell_spacing:' $$log && grep -q '^BENCH PASS' $$log,every dwell 1024 cycles after the one before and the bench passed)

dwell-spacing-cases: $(SHIPPED_SRC)/applied
	$(call dwell_list,$(DWELL_DIR)/spacing.f,$(DWELL_RTL) $(DWELL_BENCH) $(DWELL_MONITOR))
	@$(call dwell_copy,$(DWELL_DIR)/late,$(DWELL_LATE))
	$(call dwell_list,$(DWELL_DIR)/late/spacing.f,$(call metal_top_rtl,$(DWELL_DIR)/late) $(DWELL_BENCH) $(DWELL_MONITOR))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(DWELL_JOBS) $(DWELL_RESULTS_spacing_late) $(DWELL_RESULTS_spacing_expect)
	$(call spacing_verdicts,$(DWELL_RESULTS_spacing_late),grep -q '^FAIL dwell_spacing: dwell 6 ended 1025 cycles after the one before' $$log,the monitor fails on dwell 6 of the late copy)
	$(call spacing_verdicts,$(DWELL_RESULTS_spacing_expect),grep -q '^FAIL dwell_spacing: dwell' $$log,the monitor fails against an expected spacing of 1023)
