# LANE RESET-DOMAIN CROSSINGS
# The monitor of every run is generated from the points of the 1.2 lane
# netlist, so that the patched RTL and the ECO's netlist are watched on the
# registers that the ECO had to fix.
.PHONY: eco-rdc-lane eco-rdc-lane-1.2 eco-rdc-lane-netlist eco-rdc-lane-points

ECO_RDC_LANE_DIR := $(BUILD)/eco/sims/lane
ECO_LANE_NETLIST ?= $(BUILD)/eco/$(LANE)/final.v
RDC_LANE_POINTS_NETLIST ?= $(BUILD)/$(LANE)/final.v
RDC_LANE_DISPOSITIONS ?= eco/rdc_dispositions.toml
RDC_LANE_TRIALS ?= 200
RDC_LANE_SEED ?= $(SIM_SEED)
RDC_LANE_BENCH := $(abspath eco/bench/rdc_lane_tb.sv)
RDC_PYTHON ?= $(or $(PYTHON_EXE),python3)
RDC_INJECT ?= scripts/rdc_inject.py

# The standing points are excluded by name once the table exists.
rdc_lane_exclude = $(if $(wildcard $(RDC_LANE_DISPOSITIONS)),--exclude $(RDC_LANE_DISPOSITIONS))

# Registers that the testbench reads, as label=name[:width]
RDC_LANE_PROBES := write_gray=u_capture/write_gray:6 write_bin=u_capture/write_bin:6 write_run=u_capture/write_run \
    read_gray=u_elastic/read_gray:6 read_bin=u_elastic/read_bin:6 read_run=u_elastic/read_run \
    sample_valid=u_elastic/sample_valid sample_i=u_elastic/sample_i:2 sample_q=u_elastic/sample_q:2 \
    pin_frame=u_capture/pin_frame read_idle_seen=u_capture/read_idle_seen read_run_seen=u_capture/read_run_seen \
    overflow=u_capture/overflow lane_reset_chain=u_lane_reset/u_release/sync_stage:2 \
    core_ready_chain=u_capture/u_sync_core_reset/sync_stage:2 read_run_chain=u_capture/u_sync_read_run/sync_stage:2 \
    write_run_first=u_elastic/u_sync_write_run/sync_stage[0] read_run_first=u_capture/u_sync_read_run/sync_stage[0] \
    $(foreach bit,0 1 2 3 4 5,read_gray_chain$(bit)=u_capture/g_read_gray[$(bit)].u_sync/sync_stage:2 \
        read_gray_first$(bit)=u_capture/g_read_gray[$(bit)].u_sync/sync_stage[0] \
        write_gray_first$(bit)=u_elastic/g_write_gray[$(bit)].u_sync/sync_stage[0])

# $(call rdc_lane_monitor,names,design,folder): the monitor of one design,
# which also defines the probe macros, so it is read before the testbench.
define rdc_lane_monitor
	@mkdir -p $(3)
	@echo "monitor in $(1) names: $(3)/rdc_monitor.sv"
	@$(RDC_PYTHON) $(RDC_INJECT) --connections $(ECO_RDC_LANE_DIR)/connections.tsv $(rdc_lane_exclude) \
	    --names $(1) --design $(2) --top $(LANE) --scope rdc_lane_tb.dut --out $(3)/rdc_monitor.sv \
	    $(foreach probe,$(RDC_LANE_PROBES),--probe '$(probe)') > $(3)/rdc_monitor.log 2>&1 \
	    || { cat $(3)/rdc_monitor.log; exit 1; }
	@tail -1 $(3)/rdc_monitor.log
endef

# $(call rdc_lane_run,list,options,log): the run's exit status is kept in
# the log folder, and the result lines are shown.
define rdc_lane_run
	@test -n '$(call random_start,1,$(LANE))' || { echo "FAIL: the simulator has no random start (random_start in tools/sim.mk)"; exit 1; }
	$(call simulation,$(1),rdc_lane_tb,$(RDC_LANE_SEED),$(2) $(call random_start,$(RDC_LANE_SEED),$(LANE)) +trials=$(RDC_LANE_TRIALS),$(3)); \
	    echo $$? > $(3).status
	@awk '/rror|^ERROR/ && shown++ < 10' $(3)
	@awk '/^check/ && (shown[$$2]++ < 12 || /off their clock edges/); /^trial/ && trials++ < 10' $(3)
	@awk '/^(FIGURE|PASS|FAIL)/' $(3)
endef

# POINT LIST
eco-rdc-lane-points:
	@mkdir -p $(ECO_RDC_LANE_DIR)
	@test -f $(RDC_LANE_POINTS_NETLIST) || { echo "FAIL: no netlist $(RDC_LANE_POINTS_NETLIST)"; exit 1; }
	$(RDC_PYTHON) scripts/rdc_points.py --liberty $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --netlist $(RDC_LANE_POINTS_NETLIST) --top $(LANE) --out $(ECO_RDC_LANE_DIR)/points.tsv \
	    --connections $(ECO_RDC_LANE_DIR)/connections.tsv > $(ECO_RDC_LANE_DIR)/points.log 2>&1 \
	    || { tail -5 $(ECO_RDC_LANE_DIR)/points.log; exit 1; }
	@grep -q 'u_capture/write_run' $(ECO_RDC_LANE_DIR)/connections.tsv \
	    || { echo "FAIL: write_run is not a point of $(RDC_LANE_POINTS_NETLIST)"; exit 1; }

# PATCHED RTL
eco-rdc-lane: $(ECO_SRC)/applied eco-rdc-lane-points
	$(call rdc_lane_monitor,rtl,$(ECO_LANE_SOURCES),$(ECO_RDC_LANE_DIR)/rtl)
	$(call file_list,$(ECO_RDC_LANE_DIR)/rtl/lane.f,$(abspath $(ECO_LANE_SOURCES) $(ECO_RDC_LANE_DIR)/rtl/rdc_monitor.sv) $(RDC_LANE_BENCH))
	$(call rdc_lane_run,$(ECO_RDC_LANE_DIR)/rtl/lane.f,$(SIM_RTL_FLAGS),$(ECO_RDC_LANE_DIR)/rtl/lane.log)
	@test "$$(cat $(ECO_RDC_LANE_DIR)/rtl/lane.log.status)" = 0 && grep -q '^PASS rdc_lane:' $(ECO_RDC_LANE_DIR)/rtl/lane.log \
	    || { echo "FAIL: lane reset case on the patched RTL, see $(ECO_RDC_LANE_DIR)/rtl/lane.log"; exit 1; }

# RELEASE 1.2 RTL
# Passes only when the pointer step case fails, and shows why.
eco-rdc-lane-1.2: eco-rdc-lane-points
	$(call rdc_lane_monitor,rtl,$(LANE_SOURCES),$(ECO_RDC_LANE_DIR)/rtl_1.2)
	$(call file_list,$(ECO_RDC_LANE_DIR)/rtl_1.2/lane.f,$(abspath $(LANE_SOURCES) $(ECO_RDC_LANE_DIR)/rtl_1.2/rdc_monitor.sv) $(RDC_LANE_BENCH))
	$(call rdc_lane_run,$(ECO_RDC_LANE_DIR)/rtl_1.2/lane.f,$(SIM_RTL_FLAGS),$(ECO_RDC_LANE_DIR)/rtl_1.2/lane.log)
	@log=$(ECO_RDC_LANE_DIR)/rtl_1.2/lane.log; \
	grep -q '^FIGURE rdc_lane_trials [1-9]' $$log || { echo "FAIL: the 1.2 run ended before its verdict, see $$log"; exit 1; }; \
	test "$$(cat $$log.status)" != 0 && grep -q '^FAIL rdc_lane_step:' $$log \
	    || { echo "FAIL: the pointer step case passed on the 1.2 RTL"; exit 1; }; \
	echo "pointer step case failed on the 1.2 RTL as it should:" \
	    "$$(awk '/^FIGURE rdc_lane_cut_words_written/ {print $$3}' $$log) bad words at the entry being written when write_run fell," \
	    "$$(awk '/^FIGURE rdc_lane_cut_words_elsewhere/ {print $$3}' $$log) at other entries"

# FINAL NETLIST
eco-rdc-lane-netlist: eco-rdc-lane-points
	@test -f $(ECO_LANE_NETLIST) || { echo "FAIL: no netlist $(ECO_LANE_NETLIST)"; exit 1; }
	$(call rdc_lane_monitor,netlist,$(ECO_LANE_NETLIST),$(ECO_RDC_LANE_DIR)/netlist)
	$(call file_list,$(ECO_RDC_LANE_DIR)/netlist/lane.f,$(abspath $(ECO_LANE_NETLIST) $(ECO_RDC_LANE_DIR)/netlist/rdc_monitor.sv) $(RDC_LANE_BENCH))
	$(call rdc_lane_run,$(ECO_RDC_LANE_DIR)/netlist/lane.f,$(SIM_NETLIST_FLAGS) $(SIM_DEFINE)NETLIST,$(ECO_RDC_LANE_DIR)/netlist/lane.log)
	@test "$$(cat $(ECO_RDC_LANE_DIR)/netlist/lane.log.status)" = 0 && grep -q '^PASS rdc_lane:' $(ECO_RDC_LANE_DIR)/netlist/lane.log \
	    || { echo "FAIL: lane reset case on $(ECO_LANE_NETLIST), see $(ECO_RDC_LANE_DIR)/netlist/lane.log"; exit 1; }
