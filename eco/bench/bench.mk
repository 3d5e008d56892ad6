# RESET-DOMAIN CROSSING CASES OF THE TOP
# The points listed from the release 1.2 netlists drive a monitor inside the
# testbench, which flags every asynchronous change of a listed source and
# gives the receivers that clock it in within the window a random value. The
# same list serves the 1.2 RTL, the patched RTL and the ECO's netlists, whose
# register names it keeps.
RDC_TOP_DIR := $(ECO_DIR)/sims/top
RDC_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RDC_LISTED_NETLISTS := $(BUILD)/$(TOP)/final.v $(BUILD)/$(LANE)/final.v
RDC_TABLE := eco/rdc_dispositions.toml
RDC_EXCLUDE = $(if $(wildcard $(RDC_TABLE)),--exclude $(RDC_TABLE))
RDC_TOP_BENCH := eco/bench/rdc_top_tb.sv
RDC_RTL_1_2 = $(abspath $(LANE_SOURCES) $(filter-out $(LANE_SOURCES),$(TOP_SOURCES)))
RDC_RTL_ECO = $(abspath $(ECO_LANE_SOURCES) $(filter-out $(ECO_LANE_SOURCES),$(ECO_TOP_SOURCES)))
RDC_TOP_SCOPE := rdc_top_tb.dut
RDC_SEED ?= 1
ECO_TOP_NETLIST ?= $(BUILD)/eco/$(TOP)/final.v
ECO_LANE_NETLIST ?= $(BUILD)/eco/$(LANE)/final.v

# Every case covers a point that the ECO removes, so each must fail on 1.2.
RDC_TOP_CASES := write command core
RDC_TOP_FIXED := write command core

# Registers that the testbench reads or drives
RDC_TOP_PROBES := search_enable=u_axi_regs/search_enable lane_enable=u_axi_regs/lane_enable:4 \
    if_step=u_axi_regs/if_step:32 quant_threshold=u_axi_regs/quant_threshold:8 \
    quant_mag_shift=u_axi_regs/quant_mag_shift:4 snap_length=u_axi_regs/snap_length:11 \
    threshold=u_axi_regs/threshold:16 frame_period=u_axi_regs/frame_period:18 code_base=u_axi_regs/code_base:12 \
    doppler_base=u_axi_regs/doppler_base:8 jerk=u_axi_regs/jerk:16 code_rate=u_axi_regs/code_rate:16 \
    sched_mask=u_axi_regs/sched_mask:16 timestamp_start=u_axi_regs/timestamp_start:32 \
    ctl_reset=u_clock_reset/u_ctl_reset/u_release/sync_stage[1] \
    core_reset=u_clock_reset/u_core_reset/u_release/sync_stage[1] result_push=u_peak_select/rq_push

# The RTL gives each command's request to the core. A netlist keeps only the
# registers, from which the testbench forms the requests as the RTL does.
RDC_TOP_RTL_PROBES := align_restart=u_axi_regs/align_restart sat_write_request=u_axi_regs/sat_write_request \
    sat_read_request=u_axi_regs/sat_read_request result_pop=u_axi_regs/result_pop clear_event=u_axi_regs/clear_event
RDC_TOP_NETLIST_PROBES := align_command=u_axi_regs/align_command sat_write_command=u_axi_regs/sat_write_command \
    sat_read_command=u_axi_regs/sat_read_command pop_command=u_axi_regs/pop_command \
    clear_command=u_axi_regs/clear_command command_seen=u_axi_regs/command_seen:5

$(RDC_TOP_DIR)/connections.tsv: $(RDC_LISTED_NETLISTS) scripts/rdc_points.py
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/rdc_points.py --liberty $(RDC_LIBERTY) --netlist $(RDC_LISTED_NETLISTS) --top $(TOP) \
	    --out $(@D)/points.tsv --connections $@ > $(@D)/points.log 2>&1; \
	test -s $@ || { tail -5 $(@D)/points.log; echo "FAIL: no connection list from the point listing"; exit 1; }
	@tail -1 $(@D)/points.log

# $(call rdc_monitor,folder,names,design files)
define rdc_monitor
	@mkdir -p $(1)
	python3 scripts/rdc_inject.py --connections $(RDC_TOP_DIR)/connections.tsv $(RDC_EXCLUDE) --names $(2) \
	    --design $(3) --top $(TOP) --scope $(RDC_TOP_SCOPE) --out $(1)/monitor.sv \
	    $(addprefix --probe ,$(RDC_TOP_PROBES) $(if $(filter rtl,$(2)),$(RDC_TOP_RTL_PROBES),$(RDC_TOP_NETLIST_PROBES))) \
	    > $(1)/monitor.log || { cat $(1)/monitor.log; exit 1; }
	@cat $(1)/monitor.log
endef

# $(call rdc_cases,folder,options): runs every case, each from a random start
# state, and leaves a verdict line for each in folder/verdicts.
define rdc_cases
	@rm -f $(1)/verdicts
	@for name in $(RDC_TOP_CASES); do \
	    log=$(1)/$$name.log; start=$$(date +%s); \
	    $(call simulation,$(1)/top.f,rdc_top_tb,$(RDC_SEED),$(2) +case=$$name,$$log); \
	    status=$$?; \
	    echo "$$name ($$(( $$(date +%s) - start )) s):"; \
	    grep -E '^FAIL [a-z]+ trial' $$log | head -3 | sed 's/^/    /'; \
	    grep -E '^(FIGURE|PASS|FAIL [a-z]+:|FAIL rdc_top)' $$log | sed 's/^/    /'; \
	    if [ $$status -eq 0 ] && grep -q '^PASS rdc_top' $$log; then echo "$$name pass" >> $(1)/verdicts; \
	    elif grep -q '^FAIL rdc_top' $$log; then echo "$$name fail" >> $(1)/verdicts; \
	    else echo "$$name broken" >> $(1)/verdicts; echo "    no verdict, see $$log"; tail -5 $$log | sed 's/^/    /'; fi; \
	done
endef

# The RTL starts from random two-state values. A netlist takes random values
# into its cells' state tables instead, since a two-state netlist runs over
# twenty times slower.
ifndef random_start
random_start = $(error the simulator's random start (random_start in tools/sim.mk) is not defined)
endif
ifndef random_cell_start
random_cell_start = $(error the simulator's random cell start (random_cell_start in tools/sim.mk) is not defined)
endif

.PHONY: eco-rdc-top eco-rdc-top-1.2 eco-rdc-top-netlist eco-rdc-top-cases

# Patched RTL: every case passes.
eco-rdc-top: $(RDC_TOP_DIR)/connections.tsv $(ECO_SRC)/applied
	$(call rdc_monitor,$(RDC_TOP_DIR)/eco_rtl,rtl,$(RDC_RTL_ECO))
	$(call file_list,$(RDC_TOP_DIR)/eco_rtl/top.f,$(RDC_RTL_ECO) $(abspath $(RDC_TOP_DIR)/eco_rtl/monitor.sv $(RDC_TOP_BENCH)))
	$(call rdc_cases,$(RDC_TOP_DIR)/eco_rtl,$(SIM_RTL_FLAGS) $(call random_start,$(RDC_SEED),$(TOP)))
	@test "$$(grep -c ' pass$$' $(RDC_TOP_DIR)/eco_rtl/verdicts)" = $(words $(RDC_TOP_CASES)) || \
	    { echo "FAIL: reset-domain crossing cases on the patched RTL"; exit 1; }
	@echo "PASS: reset-domain crossing cases on the patched RTL ($(RDC_TOP_CASES))"

# Release 1.2 RTL: every case that covers a point the ECO fixes must fail.
eco-rdc-top-1.2: $(RDC_TOP_DIR)/connections.tsv
	$(call rdc_monitor,$(RDC_TOP_DIR)/rtl_1.2,rtl,$(RDC_RTL_1_2))
	$(call file_list,$(RDC_TOP_DIR)/rtl_1.2/top.f,$(RDC_RTL_1_2) $(abspath $(RDC_TOP_DIR)/rtl_1.2/monitor.sv $(RDC_TOP_BENCH)))
	$(call rdc_cases,$(RDC_TOP_DIR)/rtl_1.2,$(SIM_RTL_FLAGS) $(call random_start,$(RDC_SEED),$(TOP)))
	@status=0; for name in $(RDC_TOP_FIXED); do \
	    verdict=$$(awk -v name=$$name '$$1 == name {print $$2}' $(RDC_TOP_DIR)/rtl_1.2/verdicts); \
	    if [ "$$verdict" = fail ]; then echo "$$name: fails on the 1.2 RTL, as it must"; \
	    else echo "FAIL: $$name gives '$$verdict' on the 1.2 RTL, where it must fail"; status=1; fi; \
	done; exit $$status

# The ECO's final netlists of both levels.
# They are not prerequisites, so that the cases never start a layout run.
eco-rdc-top-netlist: $(RDC_TOP_DIR)/connections.tsv
	@for netlist in $(ECO_TOP_NETLIST) $(ECO_LANE_NETLIST); do test -f $$netlist || { echo "FAIL: no netlist $$netlist"; exit 1; }; done
	$(call rdc_monitor,$(RDC_TOP_DIR)/netlist,netlist,$(abspath $(ECO_TOP_NETLIST) $(ECO_LANE_NETLIST)))
	$(call file_list,$(RDC_TOP_DIR)/netlist/top.f,$(abspath $(ECO_TOP_NETLIST) $(ECO_LANE_NETLIST) $(RDC_TOP_DIR)/netlist/monitor.sv $(RDC_TOP_BENCH)))
	$(call rdc_cases,$(RDC_TOP_DIR)/netlist,$(SIM_NETLIST_FLAGS) $(SIM_DEFINE)NETLIST $(call random_cell_start,$(RDC_SEED)))
	@test "$$(grep -c ' pass$$' $(RDC_TOP_DIR)/netlist/verdicts)" = $(words $(RDC_TOP_CASES)) || \
	    { echo "FAIL: reset-domain crossing cases on $(ECO_TOP_NETLIST)"; exit 1; }
	@echo "PASS: reset-domain crossing cases on $(ECO_TOP_NETLIST) with $(ECO_LANE_NETLIST)"

# Each bad input must stop the monitor's generator with a message.
RDC_INJECT_CASES := $(wildcard tests/cases/rdc_inject/*.tsv)

# Each patch breaks a copy of the patched RTL, and the case that its name
# begins with must then fail.
RDC_TOP_PATCHES := $(wildcard tests/cases/rdc_top/*.patch)

eco-rdc-top-cases: eco-rdc-top
	@mkdir -p $(RDC_TOP_DIR)/cases
	@for case in $(RDC_INJECT_CASES) $(RDC_TOP_DIR)/cases/missing.toml; do \
	    case $$case in \
	        *.toml) input="--connections $(RDC_TOP_DIR)/connections.tsv --exclude $$case" ;; \
	        *) input="--connections $$case $$(test -f $${case%.tsv}.toml && echo --exclude $${case%.tsv}.toml)" ;; \
	    esac; \
	    if python3 scripts/rdc_inject.py $$input --names rtl --design $(RDC_RTL_1_2) --top $(TOP) --scope $(RDC_TOP_SCOPE) \
	        --out $(RDC_TOP_DIR)/cases/monitor.sv > $(RDC_TOP_DIR)/cases/log; then \
	        echo "FAIL: $$case passed the generator"; exit 1; fi; \
	    echo "$$(basename $$case): $$(grep -m1 '^FAIL' $(RDC_TOP_DIR)/cases/log)"; \
	    grep -q '^FAIL' $(RDC_TOP_DIR)/cases/log || { echo "FAIL: $$case gave no message"; exit 1; }; \
	done
	@for patch in $(RDC_TOP_PATCHES); do \
	    name=$$(basename $$patch .patch); copy=$(RDC_TOP_DIR)/cases/$$name; case_name=$${name%%_*}; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO_SRC)/rtl $$copy/ && patch -s -p1 -d $$copy < $$patch || exit 1; \
	    sed "s|$(abspath $(ECO_SRC))/rtl/|$$(cd $$copy && pwd)/rtl/|" $(RDC_TOP_DIR)/eco_rtl/top.f > $$copy/top.f; \
	    if $(call simulation,$$copy/top.f,rdc_top_tb,$(RDC_SEED),$(SIM_RTL_FLAGS) $(call random_start,$(RDC_SEED),$(TOP)) +case=$$case_name,$$copy/top.log); then \
	        echo "FAIL: $$patch passed the $$case_name case"; exit 1; fi; \
	    echo "$$name:"; grep -m3 -E '^FAIL [a-z]+ trial' $$copy/top.log | sed 's/^/    /'; \
	    grep -E '^FIGURE rdc_top_[a-z]+_failures' $$copy/top.log | sed 's/^/    /'; \
	    grep '^FAIL rdc_top' $$copy/top.log | sed 's/^/    /' || { echo "FAIL: $$patch gave no verdict"; exit 1; }; \
	done
