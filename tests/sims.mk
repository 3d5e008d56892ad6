include tools/sim.mk

.PHONY: sims sim-cases sim-reset sim-reset-cases sim-reset-netlist sim-reset-netlist-cases sim-reset-spare-cases sim-scan sim-scan-cases \
        sim-handover sim-handover-cases sim-align sim-align-cases

SIM_DIR := $(BUILD)/sims
SIM_SEED ?= 1
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(foreach sram,$(SRAMS) RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT_MODELS)/sg13g2_sram/verilog/$(sram).v)

# $(call file_list,list,sources)
define file_list
	@mkdir -p $(dir $(1))
	@for model in $(SIM_MODELS); do test -f $$model || { echo "FAIL: no model $$model"; exit 1; }; echo "$(SIM_LIBRARY_OPTION) $$model"; done > $(1)
	@for source in $(2); do echo $$source; done >> $(1)
endef

# $(call run_check,list,top,log,options): runs, shows the result lines, and
# fails unless the run passed and said so.
define run_check
	$(call simulation,$(1),$(2),$(SIM_SEED),$(4),$(3)) || { grep -E '^(FIGURE|PASS|FAIL|scan chain)|rror' $(3) | head -40; echo "FAIL: $(2), see $(3)"; exit 1; }
	@grep -E '^(FIGURE|PASS|FAIL|scan chain)' $(3)
	@grep -q '^PASS' $(3)
endef

sims: sim-reset sim-reset-netlist sim-scan sim-handover sim-align
sim-cases: sim-reset-cases sim-reset-netlist-cases sim-reset-spare-cases sim-scan-cases sim-handover-cases sim-align-cases

# FOUR-STATE RESET
# The RTL of each level from X, every reset port asserted for its minimum
# length with the clocks running, then every control output must be known.
RESET_DIR := $(SIM_DIR)/reset
# The RTL of the release is the patched copy of the ECO (scripts/eco.mk), or
# the grade's copy (scripts/grade.mk).
SIM_RTL_DIR := $(RELEASE_SRC)/rtl
RESET_RTL = $(abspath $(RELEASE_LANE_SOURCES) $(filter-out $(RELEASE_LANE_SOURCES),$(RELEASE_TOP_SOURCES)))

sim-reset: $(RELEASE_SRC)/applied
	$(call file_list,$(RESET_DIR)/lane.f,$(abspath $(RELEASE_LANE_SOURCES)) $(abspath tests/reset/reset_lane_tb.sv))
	$(call run_check,$(RESET_DIR)/lane.f,reset_lane_tb,$(RESET_DIR)/lane.log,$(SIM_RTL_FLAGS) $(BENCH_PERIOD))
	$(call file_list,$(RESET_DIR)/top.f,$(RESET_RTL) $(abspath tests/reset/reset_top_tb.sv))
	$(call run_check,$(RESET_DIR)/top.f,reset_top_tb,$(RESET_DIR)/top.log,$(SIM_RTL_FLAGS) $(BENCH_PERIOD))

# Each patch removes a reset from a control register of a copy of the RTL,
# and the top's run must then fail on an unknown output.
sim-reset-cases: sim-reset
	@for patch in tests/cases/reset_x/*.patch; do \
	    name=$$(basename $$patch .patch); copy=$(RESET_DIR)/case_$$name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(SIM_RTL_DIR) $$copy/ && patch -s -p1 -d $$copy < $$patch || exit 1; \
	    sed "s|$(abspath $(SIM_RTL_DIR))/|$(abspath $(RESET_DIR))/case_$$name/rtl/|" $(RESET_DIR)/top.f > $$copy/top.f; \
	    if $(call simulation,$$copy/top.f,reset_top_tb,$(SIM_SEED),$(SIM_RTL_FLAGS),$$copy/top.log); then \
	        echo "FAIL: $$patch passed the reset check"; exit 1; fi; \
	    echo "$$name:"; grep -m3 '^unknown' $$copy/top.log; \
	    grep '^FAIL reset_top' $$copy/top.log || { echo "FAIL: $$patch did not fail on an unknown output"; exit 1; }; \
	done

# FOUR-STATE RESET ON THE NETLISTS
# The same testbenches on each level's final netlist, the lane alone and
# inside the top. Clock gates exist only in the netlists, so every gated clock
# and every net that reaches a clock pin must also be known after reset. A
# design built with clock gates must show at least one in each netlist.
RESET_LANE_NETLIST ?= $(LANE_FINAL).v
RESET_TOP_NETLIST ?= $(TOP_FINAL).v
RESET_GATED ?= $(CLOCK_GATING)
RESET_GATED_OPTION = $(if $(filter 1,$(RESET_GATED)),-gated)

# $(call netlist_clocks,checker,root,top,netlists,log)
define netlist_clocks
	tclsh tests/reset/netlist_clocks.tcl $(RESET_GATED_OPTION) $(1) $(2) $(3) $(4) > $(5) || { cat $(5); exit 1; }
	@cat $(5)
endef

sim-reset-netlist: $(RESET_LANE_NETLIST) $(RESET_TOP_NETLIST)
	@mkdir -p $(RESET_DIR)
	$(call netlist_clocks,$(RESET_DIR)/lane_clocks.sv,reset_lane_tb.dut,$(LANE),$(RESET_LANE_NETLIST),$(RESET_DIR)/lane_clocks.log)
	$(call file_list,$(RESET_DIR)/lane_netlist.f,$(abspath $(RESET_LANE_NETLIST) $(RESET_DIR)/lane_clocks.sv tests/reset/reset_lane_tb.sv))
	$(call run_check,$(RESET_DIR)/lane_netlist.f,reset_lane_tb,$(RESET_DIR)/lane_netlist.log,$(SIM_NETLIST_FLAGS) $(SIM_DEFINE)NETLIST $(BENCH_PERIOD))
	$(call netlist_clocks,$(RESET_DIR)/top_clocks.sv,reset_top_tb.dut,$(TOP),$(RESET_TOP_NETLIST) $(RESET_LANE_NETLIST),$(RESET_DIR)/top_clocks.log)
	$(call file_list,$(RESET_DIR)/top_netlist.f,$(abspath $(RESET_TOP_NETLIST) $(RESET_LANE_NETLIST) $(RESET_DIR)/top_clocks.sv tests/reset/reset_top_tb.sv))
	$(call run_check,$(RESET_DIR)/top_netlist.f,reset_top_tb,$(RESET_DIR)/top_netlist.log,$(SIM_NETLIST_FLAGS) $(SIM_DEFINE)NETLIST $(BENCH_PERIOD))

# Each case changes a copy of the lane's gated netlist so that a gated bank
# takes its enable from a register without reset. The lane's run must then
# fail on an unknown gated clock.
sim-reset-netlist-cases: sim-reset-netlist
	@if [ "$(RESET_GATED)" != 1 ]; then echo "gated reset cases: not run, the design is built without clock gates"; exit 0; fi; \
	for case in tests/cases/gated_reset/*.tcl; do \
	    name=$$(basename $$case .tcl); copy=$(RESET_DIR)/case_$$name; mkdir -p $$copy; \
	    tclsh tests/scan/scan_case.tcl $$case $(RESET_LANE_NETLIST) $$copy/netlist.v || exit 1; \
	    tclsh tests/reset/netlist_clocks.tcl -gated $$copy/clocks.sv reset_lane_tb.dut $(LANE) $$copy/netlist.v \
	        > $$copy/clocks.log || { cat $$copy/clocks.log; exit 1; }; \
	    sed -e "s|$(abspath $(RESET_LANE_NETLIST))|$(abspath $(RESET_DIR))/case_$$name/netlist.v|" \
	        -e "s|$(abspath $(RESET_DIR))/lane_clocks.sv|$(abspath $(RESET_DIR))/case_$$name/clocks.sv|" \
	        $(RESET_DIR)/lane_netlist.f > $$copy/lane.f; \
	    if $(call simulation,$$copy/lane.f,reset_lane_tb,$(SIM_SEED),$(SIM_NETLIST_FLAGS) $(SIM_DEFINE)NETLIST,$$copy/lane.log); then \
	        echo "FAIL: $$case passed the reset check"; exit 1; fi; \
	    echo "$$name:"; grep -m3 '^unknown' $$copy/lane.log; \
	    grep -q '^unknown gated clock' $$copy/lane.log || { echo "FAIL: $$case did not fail on a gated clock"; exit 1; }; \
	    grep '^FAIL reset_lane' $$copy/lane.log || { echo "FAIL: $$case gave no verdict"; exit 1; }; \
	done

# A copy of the lane's netlist whose first spare flip-flop has no clear must
# fail the lane's run on an unknown spare output.
sim-reset-spare-cases: sim-reset-netlist
	@for case in tests/cases/spare_reset/*.tcl; do \
	    name=$$(basename $$case .tcl); copy=$(RESET_DIR)/case_$$name; mkdir -p $$copy; \
	    tclsh tests/scan/scan_case.tcl $$case $(RESET_LANE_NETLIST) $$copy/netlist.v || exit 1; \
	    tclsh tests/reset/netlist_clocks.tcl $(RESET_GATED_OPTION) $$copy/clocks.sv reset_lane_tb.dut $(LANE) $$copy/netlist.v \
	        > $$copy/clocks.log || { cat $$copy/clocks.log; exit 1; }; \
	    sed -e "s|$(abspath $(RESET_LANE_NETLIST))|$(abspath $(RESET_DIR))/case_$$name/netlist.v|" \
	        -e "s|$(abspath $(RESET_DIR))/lane_clocks.sv|$(abspath $(RESET_DIR))/case_$$name/clocks.sv|" \
	        $(RESET_DIR)/lane_netlist.f > $$copy/lane.f; \
	    if $(call simulation,$$copy/lane.f,reset_lane_tb,$(SIM_SEED),$(SIM_NETLIST_FLAGS) $(SIM_DEFINE)NETLIST,$$copy/lane.log); then \
	        echo "FAIL: $$case passed the reset check"; exit 1; fi; \
	    echo "$$name:"; grep -m3 '^unknown' $$copy/lane.log; \
	    grep -q '^unknown spare output' $$copy/lane.log || { echo "FAIL: $$case did not fail on a spare output"; exit 1; }; \
	    grep '^FAIL reset_lane' $$copy/lane.log || { echo "FAIL: $$case gave no verdict"; exit 1; }; \
	done

# SCAN SHIFT
# The chains of each level's final netlist, with its clock trees, clock
# gates, hold buffers and ECO, are traced, and the clock of every flip-flop on
# them is followed back to a port, through each gate only where its test
# enable is scan_en. A pattern is then shifted through all chains at once.
# The top's run takes the lane's final netlist into its four lane instances,
# so chains 0 to 15 run through the lanes.
SCAN_DIR := $(SIM_DIR)/scan
SCAN_LANE_NETLIST ?= $(LANE_FINAL).v
SCAN_TOP_NETLIST ?= $(TOP_FINAL).v
SCAN_GATED ?= $(CLOCK_GATING)

sim-scan: $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@for netlist in $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST); do test -f $$netlist || { echo "FAIL: no netlist $$netlist"; exit 1; }; done
	tclsh tests/scan/scan_chains.tcl -list $(SCAN_DIR)/lane_list.txt $(SCAN_DIR)/lane_chains.txt $(LANE) $(SCAN_LANE_NETLIST) \
	    > $(SCAN_DIR)/lane_trace.log || { cat $(SCAN_DIR)/lane_trace.log; exit 1; }
	$(call file_list,$(SCAN_DIR)/lane.f,$(abspath $(SCAN_LANE_NETLIST) tests/scan/scan_shift_tb.sv))
	$(call run_check,$(SCAN_DIR)/lane.f,scan_shift_tb,$(SCAN_DIR)/lane.log,$(SIM_NETLIST_FLAGS) +chains=$(abspath $(SCAN_DIR)/lane_chains.txt))
	tclsh tests/scan/scan_chains.tcl -list $(SCAN_DIR)/top_list.txt $(SCAN_DIR)/top_chains.txt $(TOP) $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) \
	    > $(SCAN_DIR)/top_trace.log || { cat $(SCAN_DIR)/top_trace.log; exit 1; }
	$(call file_list,$(SCAN_DIR)/top.f,$(abspath $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) tests/scan/scan_shift_tb.sv))
	$(call run_check,$(SCAN_DIR)/top.f,scan_shift_tb,$(SCAN_DIR)/top.log,$(SIM_NETLIST_FLAGS) $(SIM_DEFINE)SCAN_TOP +chains=$(abspath $(SCAN_DIR)/top_chains.txt))

# Each case changes a copy of the lane's netlist. The shift run against the
# good netlist's chain table must fail, and the trace of the copy is shown.
# The gated_* cases need a netlist with clock gates.
sim-scan-cases: sim-scan
	@for case in tests/cases/scan_shift/*.tcl; do \
	    name=$$(basename $$case .tcl); copy=$(SCAN_DIR)/case_$$name; mkdir -p $$copy; \
	    case $$name in gated_*) if [ "$(SCAN_GATED)" != 1 ]; then echo "$$name: not run, the design is built without clock gates"; continue; fi ;; esac; \
	    tclsh tests/scan/scan_case.tcl $$case $(SCAN_LANE_NETLIST) $$copy/netlist.v || exit 1; \
	    tclsh tests/scan/scan_chains.tcl -list $$copy/list.txt $$copy/chains.txt $(LANE) $$copy/netlist.v > $$copy/trace.log; \
	    echo "$$name: trace: $$(grep -m1 -E '^(FAIL|$(LANE):)' $$copy/trace.log)"; \
	    sed "s|$(abspath $(SCAN_LANE_NETLIST))|$(abspath $(SCAN_DIR))/case_$$name/netlist.v|" $(SCAN_DIR)/lane.f > $$copy/lane.f; \
	    if $(call simulation,$$copy/lane.f,scan_shift_tb,$(SIM_SEED),$(SIM_NETLIST_FLAGS) +chains=$(abspath $(SCAN_DIR)/lane_chains.txt),$$copy/lane.log); then \
	        echo "FAIL: $$case passed the scan check"; exit 1; fi; \
	    grep -E 'MISS$$' $$copy/lane.log; \
	    grep '^FAIL scan_' $$copy/lane.log || { echo "FAIL: $$case did not fail on a chain"; exit 1; }; \
	done

# HANDOVER LATENCY
# One detection through the whole top, from the lane's last power RAM read
# to the record at the port, with credits counted and the queue empty.
HANDOVER_DIR := $(SIM_DIR)/handover

sim-handover: $(RELEASE_SRC)/applied
	$(call file_list,$(HANDOVER_DIR)/top.f,$(RESET_RTL) $(abspath tests/handover/handover_latency_tb.sv))
	$(call run_check,$(HANDOVER_DIR)/top.f,handover_latency_tb,$(HANDOVER_DIR)/top.log,$(SIM_RTL_FLAGS))

# Each patch lengthens the path in a copy of the RTL, and the run must then
# fail on the figure.
sim-handover-cases: sim-handover
	@for patch in tests/cases/handover_latency/*.patch; do \
	    name=$$(basename $$patch .patch); copy=$(HANDOVER_DIR)/case_$$name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(SIM_RTL_DIR) $$copy/ && patch -s -p1 -d $$copy < $$patch || exit 1; \
	    sed "s|$(abspath $(SIM_RTL_DIR))/|$(abspath $(HANDOVER_DIR))/case_$$name/rtl/|" $(HANDOVER_DIR)/top.f > $$copy/top.f; \
	    if $(call simulation,$$copy/top.f,handover_latency_tb,$(SIM_SEED),$(SIM_RTL_FLAGS),$$copy/top.log); then \
	        echo "FAIL: $$patch passed the latency check"; exit 1; fi; \
	    echo "$$name:"; grep -E '^(events|cycles|FIGURE)' $$copy/top.log; \
	    grep '^FAIL handover_latency: [0-9]' $$copy/top.log || { echo "FAIL: $$patch did not fail on the figure"; exit 1; }; \
	done

# ALIGNMENT
# The top testbench's alignment run at several seeds: lanes start at random
# clock phases with their frame marks up to 16 samples apart, and must come
# out aligned within 40,000 core cycles with no overflow or underflow.
ALIGN_DIR := $(SIM_DIR)/align
ALIGN_SEEDS ?= 1 2 3 4 5
ALIGN_RTL = $(RESET_RTL) $(abspath model/reacq_model_pkg.sv tb/reacq_tb.sv)

.PHONY: sim-align
sim-align: $(RELEASE_SRC)/applied
	$(call file_list,$(ALIGN_DIR)/top.f,$(ALIGN_RTL))
	@status=0; for seed in $(ALIGN_SEEDS); do \
	    log=$(ALIGN_DIR)/seed_$$seed.log; \
	    $(call simulation,$(ALIGN_DIR)/top.f,reacq_tb,$$seed,$(SIM_RTL_FLAGS) $(BENCH_PERIOD) +test=align +seed=$$seed,$$log); \
	    echo "seed $$seed:"; \
	    grep -E '^bench: (lane [0-3] clock|aligned at|ERROR)|^FIGURE align_cycles|^BENCH (PASS|FAIL)|^FAIL' $$log | sed 's/^/    /'; \
	    grep -q '^BENCH PASS' $$log || { echo "FAIL: alignment run, seed $$seed, see $$log"; status=1; }; \
	done; exit $$status

# Each patch breaks the deskew in a copy of the RTL, and the run at the first
# seed must then fail.
.PHONY: sim-align-cases
sim-align-cases: sim-align
	@for patch in tests/cases/align/*.patch; do \
	    name=$$(basename $$patch .patch); copy=$(ALIGN_DIR)/case_$$name; seed=$(firstword $(ALIGN_SEEDS)); \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(SIM_RTL_DIR) $$copy/ && patch -s -p1 -d $$copy < $$patch || exit 1; \
	    sed "s|$(abspath $(SIM_RTL_DIR))/|$(abspath $(ALIGN_DIR))/case_$$name/rtl/|" $(ALIGN_DIR)/top.f > $$copy/top.f; \
	    $(call simulation,$$copy/top.f,reacq_tb,$$seed,$(SIM_RTL_FLAGS) $(BENCH_PERIOD) +test=align +seed=$$seed,$$copy/top.log); \
	    echo "$$name:"; grep -E '^(FAIL|BENCH)' $$copy/top.log | head -5 | sed 's/^/    /'; \
	    if grep -q '^BENCH PASS' $$copy/top.log; then echo "FAIL: $$patch passed the alignment run"; exit 1; fi; \
	    grep -q '^BENCH FAIL' $$copy/top.log || { echo "FAIL: $$patch gave no verdict"; exit 1; }; \
	done
