.PHONY: power power-activity power-cases

# POWER
# Each level's final netlist at the typical corner, with its nominal
# parasitics and functional constraints, and the activity of the top
# testbench's workload run on the final netlists. The lane's figure is that of
# one lane instance of the top's run, and the top's holds its four lanes. Two
# windows of the run are measured:
# - workload: the whole run, from time 0 to the testbench's end, as sign-off
#   measures it,
# - idle: lanes capturing and no dwell, from the first falling core edge with
#   every lane's dsk_mode pin in run to the first with a cmd_valid pin high.
# A later release is measured by pointing the variables at its netlists.
POWER_DIR ?= $(BUILD)/power
POWER_LANE_NETLIST ?= $(LANE_FINAL).v
POWER_TOP_NETLIST ?= $(TOP_FINAL).v
POWER_LANE_SPEF ?= $(LANE_FINAL).spef
POWER_TOP_SPEF ?= $(TOP_FINAL).spef
POWER_SEED ?= 1
POWER_LANE_INSTANCE ?= u_lane0
POWER_MIN_ANNOTATED := 95
POWER_SCOPE := reacq_tb/dut
POWER_SOURCES = $(abspath $(POWER_TOP_NETLIST) $(POWER_LANE_NETLIST) model/reacq_model_pkg.sv tb/reacq_tb.sv tests/power/power_window.sv)
POWER_RUN = $(SIM_NETLIST_FLAGS) $(BENCH_PERIOD) +test=workload +seed=$(POWER_SEED)

# ACTIVITY
# The idle run repeats the workload run with the same seed, records from the
# window's start and ends at its close, and must find the same close.
$(POWER_DIR)/activity.sum: FORCE
	$(call stamp,$(POWER_SOURCES) $(SIM_MODELS) tools/sim.mk,$(POWER_RUN))

$(POWER_DIR)/workload.saif: $(POWER_DIR)/activity.sum
	$(call file_list,$(POWER_DIR)/top.f,$(POWER_SOURCES))
	start=$$(date +%s); \
	$(call simulation_activity,$(POWER_DIR)/top.f,reacq_tb power_window,$(POWER_SEED),$(POWER_RUN),$(POWER_DIR)/workload.log,$@,$(subst /,.,$(POWER_SCOPE)),0) \
	    || { tail -20 $(POWER_DIR)/workload.log; echo "FAIL: workload run, see $(POWER_DIR)/workload.log"; exit 1; }; \
	echo "workload run: $$(( $$(date +%s) - start )) s"
	@grep -E '^(bench: (aligned|workload)|FIGURE dwell|WINDOW|BENCH)' $(POWER_DIR)/workload.log
	@grep -q '^BENCH PASS' $(POWER_DIR)/workload.log || { echo "FAIL: the workload run did not pass"; exit 1; }

$(POWER_DIR)/idle.saif: $(POWER_DIR)/workload.saif
	from=$$(awk '/^WINDOW idle_from_ns/ {printf "%.0f", $$3 * 1000}' $(POWER_DIR)/workload.log); \
	test -n "$$from" || { echo "FAIL: no idle window in $(POWER_DIR)/workload.log"; exit 1; }; \
	start=$$(date +%s); \
	$(call simulation_activity,$(POWER_DIR)/top.f,reacq_tb power_window,$(POWER_SEED),$(POWER_RUN) +window=idle,$(POWER_DIR)/idle.log,$@,$(subst /,.,$(POWER_SCOPE)),$$from) \
	    || { tail -20 $(POWER_DIR)/idle.log; echo "FAIL: idle run, see $(POWER_DIR)/idle.log"; exit 1; }; \
	echo "idle run: $$(( $$(date +%s) - start )) s"
	@grep '^WINDOW idle' $(POWER_DIR)/idle.log
	@test "$$(grep -h '^WINDOW idle' $(POWER_DIR)/workload.log)" = "$$(grep -h '^WINDOW idle' $(POWER_DIR)/idle.log)" \
	    || { echo "FAIL: the idle run's window differs from the workload run's"; exit 1; }

power-activity: $(POWER_DIR)/workload.saif $(POWER_DIR)/idle.saif

# REPORTS
# $(call power_session,level,window,activity scope,constraints,output,case)
# Writes the session's log and its table of instances beside each other.
power_session = mkdir -p $(POWER_DIR); \
	POWER_LEVEL=$(1) POWER_WINDOW=$(2) POWER_ACTIVITY=$(POWER_DIR)/$(2).saif POWER_SCOPE=$(3) POWER_SDC=$(4) \
	POWER_LANE_NETLIST=$(POWER_LANE_NETLIST) POWER_LANE_SPEF=$(POWER_LANE_SPEF) \
	POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TOP_SPEF=$(POWER_TOP_SPEF) \
	POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) POWER_INSTANCES=$(5).tsv CHECK_CASE=$(6) CHECK_THREADS=$(THREADS) \
	$(call layout,scripts/power.tcl,$(5).log)

power: $(POWER_DIR)/workload.saif $(POWER_DIR)/idle.saif
	@status=0; for window in workload idle; do \
	    for level in lane top; do \
	        output=$(POWER_DIR)/$${level}_$$window; log=$$output.log; start=$$(date +%s); \
	        if [ $$level = lane ]; then scope=$(POWER_SCOPE)/$(POWER_LANE_INSTANCE); sdc=$(SDC_DIR)/$(LANE).func.sdc; \
	        else scope=$(POWER_SCOPE); sdc=$(SDC_DIR)/$(TOP).func.sdc; fi; \
	        if ( $(call power_session,$$level,$$window,$$scope,$$sdc,$$output,) ) > /dev/null 2>&1 \
	            && grep -q '^POWER CHECK PASSED' $$log; then :; else status=1; fi; \
	        echo "$$level, $$window window ($$(( $$(date +%s) - start )) s):"; \
	        grep -E '^(level|activity|PASS|FAIL|NOTE|POWER) ' $$log | sed 's/^/    /' || tail -5 $$log; \
	    done; \
	done; \
	grep -h '^WINDOW' $(POWER_DIR)/workload.log; \
	grep -h -E '^POWER [a-z]+ [a-z]+ [a-z_0-9]+_(mw|uw)' $(POWER_DIR)/lane_*.log $(POWER_DIR)/top_*.log > $(POWER_DIR)/figures.txt; \
	exit $$status

# Each case changes one input of the lane's workload session, which must then
# fail on the item that the case's name begins with.
power-cases: $(POWER_DIR)/workload.saif
	@failed=0; for case in tests/cases/power/*.tcl; do \
	    name=$$(basename $$case .tcl); item=$${name%%_*}; output=$(POWER_DIR)/case_$$name; log=$$output.log; \
	    if ( $(call power_session,lane,workload,$(POWER_SCOPE)/$(POWER_LANE_INSTANCE),$(SDC_DIR)/$(LANE).func.sdc,$$output,$$case) ) > /dev/null 2>&1; then \
	        echo "$$case: the check passed a bad input"; failed=1; \
	    elif ! grep -m1 "^FAIL $$item:" $$log; then \
	        echo "$$case: no failure of $$item"; tail -5 $$log; failed=1; \
	    fi; \
	done; exit $$failed

# IR DROP OF TWO RELEASES
# Compares the top's ir folders of two sign-off runs and their final DEFs
# (runs/ir_rise.rst). The runs are not prerequisites: point the variables at
# kept runs of the 1.3 and 1.4 configurations.
IR_BEFORE ?= $(BUILD)/signoff/$(TOP)_eco/ir
IR_AFTER ?= $(BUILD)/signoff/$(TOP)_spares/ir
IR_COMPARE_DIR ?= $(BUILD)/ir_rise
IR_COMPARE = $(PYTHON_EXE) scripts/ir_compare.py

.PHONY: ir-compare ir-compare-cases
ir-compare:
	@mkdir -p $(IR_COMPARE_DIR)
	$(IR_COMPARE) $(IR_BEFORE) $(IR_AFTER) --def $(ECO_TOP)/final.def $(SPARE_TOP)/final.def \
	    --lef $(SPARE_LANE)/views/$(LANE).lef > $(IR_COMPARE_DIR)/compare.log || { tail -5 $(IR_COMPARE_DIR)/compare.log; exit 1; }
	@tail -5 $(IR_COMPARE_DIR)/compare.log

# A copy of the later folder with its VDD current file cut short must fail.
ir-compare-cases:
	@rm -rf $(IR_COMPARE_DIR)/truncated && mkdir -p $(IR_COMPARE_DIR)/truncated
	@cp $(IR_AFTER)/* $(IR_COMPARE_DIR)/truncated/ && cp tests/cases/ir_compare/VDD.current.csv $(IR_COMPARE_DIR)/truncated/
	@if $(IR_COMPARE) $(IR_BEFORE) $(IR_COMPARE_DIR)/truncated > $(IR_COMPARE_DIR)/case.log 2>&1; then \
	    echo "FAIL: the cut current file passed the compare"; exit 1; fi
	@grep -m1 '^FAIL ir-compare:' $(IR_COMPARE_DIR)/case.log
