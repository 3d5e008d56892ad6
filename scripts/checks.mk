.PHONY: checks check-views-lane check-views-top check-gray check-gray-chip check-clock check-clock-lane check-clock-flat \
        check-clock-slew check-clock-slew-lane check-clock-slew-flat check-flat-timing check-shift-exception \
        check-utilization check-tm2 check-outline check-outline-cases check-corridor-cases check-cases check-cases-lane check-cases-flat

# INPUTS
# The final layout of each level, as sign-off reads it.
CHECKS_DIR ?= $(BUILD)/checks
CHECK_LANE_LAYOUT ?= $(LANE_FINAL).def
CHECK_TOP_LAYOUT ?= $(TOP_FINAL).def
CHECK_LANE_GDS ?= $(LANE_FINAL).gds
CHECK_TOP_GDS ?= $(TOP_FINAL).gds
CHECK_LANE_LEF ?= $(firstword $(wildcard $(LANE_HANDOFF)/$(LANE).lef) $(BUILD)/$(LANE)/abstract/$(LANE).lef)
CHECK_FLAT_SDC_DIR ?= $(SDC_DIR)
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_CORNERS := slow fast
CHECK_MODES := func shift

LANE_CHECK_VIEWS := $(CHECKS_DIR)/$(LANE)
TOP_CHECK_VIEWS := $(CHECKS_DIR)/$(TOP)
CHECK_LANE_LEVELS = CHECK_LANE_NETLIST=$(LANE_CHECK_VIEWS)/$(LANE).v CHECK_LANE_SPEF=$(LANE_CHECK_VIEWS)/$(LANE)_$$corner.spef
CHECK_BOTH_LEVELS = $(CHECK_LANE_LEVELS) CHECK_TOP_NETLIST=$(TOP_CHECK_VIEWS)/$(TOP).v CHECK_TOP_SPEF=$(TOP_CHECK_VIEWS)/$(TOP)_$$corner.spef

# $(call check_session,script,log,variables)
# One session of a check. Its result lines are shown, and the shell's failed
# is set unless the session ends with its verdict of a pass.
check_session = mkdir -p $(dir $(2)); \
	if ( $(3) CHECK_THREADS=$(THREADS) $(call layout,scripts/$(1),$(2)) ) > /dev/null 2>&1 \
	    && grep -Eq '^[A-Z0-9 ]+ CHECK PASSED$$' $(2); then :; else failed=1; fi; \
	grep -E '^(corner|bit|copy|clock|lane|top|boundary|strip|region|worst|pin|PASS|FAIL|NOTE) |^  (from|to|arrival|[0-9])|^[A-Z0-9 ]+ CHECK ' $(2) \
	    || tail -5 $(2)

# $(call check_case,script,log,variables)
# A bad input: the session must fail, and on the item that the case's file
# name begins with.
check_case = name=$$(basename $$case); name=$${name%.*}; item=$${name%%_*}; log=$(2)/$$name.log; mkdir -p $(2); \
	if ( $(3) CHECK_THREADS=$(THREADS) $(call layout,scripts/$(1),$$log) ) > /dev/null 2>&1; then \
	    echo "$$case: the check passed a bad input"; failed=1; \
	elif ! grep -m1 "^FAIL $$item:" $$log; then \
	    echo "$$case: no failure of $$item"; tail -5 $$log; failed=1; \
	fi

# VIEWS
# Each level's netlist and its parasitics at both corners, taken afresh from
# the final layout on every run.
check-views-lane:
	@mkdir -p $(LANE_CHECK_VIEWS)
	@CHECK_LEVEL=$(LANE) CHECK_LAYOUT=$(CHECK_LANE_LAYOUT) CHECK_VIEWS=$(LANE_CHECK_VIEWS) CHECK_THREADS=$(THREADS) \
	    $(call layout,scripts/check_views.tcl,$(LANE_CHECK_VIEWS)/views.log)

check-views-top:
	@mkdir -p $(TOP_CHECK_VIEWS)
	@CHECK_LEVEL=$(TOP) CHECK_LAYOUT=$(CHECK_TOP_LAYOUT) CHECK_LANE_LEF=$(CHECK_LANE_LEF) CHECK_VIEWS=$(TOP_CHECK_VIEWS) \
	    CHECK_THREADS=$(THREADS) $(call layout,scripts/check_views.tcl,$(TOP_CHECK_VIEWS)/views.log)

# GRAY POINTERS
# The lane alone, with its clock pins as the clocks' sources, then every
# lane's buses flat from the top's clock ports.
# A grade gives its own bound on each bit (GRAY_BIT_LIMITS, clock and ns).
GRAY_LIMITS = $(if $(GRAY_BIT_LIMITS),CHECK_BIT_LIMITS='$(GRAY_BIT_LIMITS)')

check-gray: check-views-lane check-views-top
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	    $(call check_session,gray_report.tcl,$(CHECKS_DIR)/gray_lane_$$corner.log,CHECK_CORNER=$$corner CHECK_SCOPE=lane \
	        CHECK_SDC=$(SDC_DIR)/$(LANE).func.sdc $(CHECK_LANE_LEVELS) $(GRAY_LIMITS)); \
	    $(call check_session,gray_report.tcl,$(CHECKS_DIR)/gray_flat_$$corner.log,CHECK_CORNER=$$corner CHECK_SCOPE=flat \
	        CHECK_SDC=$(SDC_DIR)/$(TOP).func.sdc $(CHECK_BOTH_LEVELS) $(GRAY_LIMITS)); \
	done; \
	exit $$failed

# GRAY POINTERS IN THE CHIP
# The same figures from the chip's routed netlist (CHIP_NETLIST, top module
# CHIP_TOP) and parasitics (CHIP_SPEF, with % for the corner) under the chip's
# constraints (CHIP_SDC), with the block's final netlist and parasitics under
# CHIP_PATH, its reacq_top instance, and the lanes' under theirs. An empty
# CHIP_PATH takes the block itself as the chip. CHIP_LIBERTY (with % for the
# corner) gives the views of the chip's other cells, and CHIP_CLOCKS names the
# chip's clocks for the block's ones (core_clk=NAME lane0_clk=NAME ...).
CHIP_PATH ?=
check-gray-chip: check-views-lane check-views-top
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	    $(call check_session,gray_report.tcl,$(CHECKS_DIR)/gray_chip_$$corner.log,CHECK_CORNER=$$corner CHECK_SCOPE=chip \
	        CHECK_SDC="$(CHIP_SDC)" CHECK_CHIP_NETLIST="$(CHIP_NETLIST)" CHECK_CHIP_TOP="$(CHIP_TOP)" \
	        CHECK_CHIP_PATH="$(CHIP_PATH)" CHECK_CHIP_SPEF="$(subst %,$$corner,$(CHIP_SPEF))" \
	        CHECK_CHIP_LIBERTY="$(subst %,$$corner,$(CHIP_LIBERTY))" CHECK_CHIP_CLOCKS="$(CHIP_CLOCKS)" \
	        $(CHECK_BOTH_LEVELS)); \
	done; \
	exit $$failed

# CLOCK TREES
# The lane alone against its share of the budget, then the top and its lanes
# flat against the whole budget.
check-clock: check-clock-lane check-clock-flat

check-clock-lane: check-views-lane
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	    $(call check_session,clock_report.tcl,$(CHECKS_DIR)/clock_lane_$$corner.log,CHECK_CORNER=$$corner CHECK_SCOPE=lane \
	        CHECK_SDC=$(SDC_DIR)/$(LANE).func.sdc $(CHECK_LANE_LEVELS)); \
	done; \
	exit $$failed

check-clock-flat: check-views-lane check-views-top
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	    $(call check_session,clock_report.tcl,$(CHECKS_DIR)/clock_flat_$$corner.log,CHECK_CORNER=$$corner CHECK_SCOPE=flat \
	        CHECK_SDC=$(SDC_DIR)/$(TOP).func.sdc $(CHECK_BOTH_LEVELS)); \
	done; \
	exit $$failed

check-clock-slew: check-clock-slew-lane check-clock-slew-flat

check-clock-slew-lane: check-views-lane
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	    for mode in $(CHECK_MODES); do \
	        $(call check_session,clock_slew.tcl,$(CHECKS_DIR)/clock_slew_lane_$${mode}_$$corner.log,CHECK_CORNER=$$corner \
	            CHECK_SCOPE=lane CHECK_SDC=$(SDC_DIR)/$(LANE).$$mode.sdc $(CHECK_LANE_LEVELS)); \
	    done; \
	done; \
	exit $$failed

check-clock-slew-flat: check-views-lane check-views-top
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	    for mode in $(CHECK_MODES); do \
	        $(call check_session,clock_slew.tcl,$(CHECKS_DIR)/clock_slew_flat_$${mode}_$$corner.log,CHECK_CORNER=$$corner \
	            CHECK_SCOPE=flat CHECK_SDC=$(SDC_DIR)/$(TOP).$$mode.sdc $(CHECK_BOTH_LEVELS)); \
	    done; \
	done; \
	exit $$failed

# FLAT TIMING
# The top's constraints see each lane as one cell, so the exceptions inside
# the lanes (clock crossings, multicycle reads) are added for the flat run
# from the <top>.<mode>.flat.sdc constraints where that file exists.
check-flat-timing: check-views-lane check-views-top
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	    for mode in $(CHECK_MODES); do \
	        flat=$$(ls $(CHECK_FLAT_SDC_DIR)/$(TOP).$$mode.flat.sdc 2>/dev/null); \
	        [ -n "$$flat" ] || echo "NOTE constraints: no $(CHECK_FLAT_SDC_DIR)/$(TOP).$$mode.flat.sdc, so the lanes' own exceptions are not applied"; \
	        $(call check_session,flat_timing.tcl,$(CHECKS_DIR)/flat_timing_$${mode}_$$corner.log,CHECK_CORNER=$$corner \
	            CHECK_MODE=$$mode CHECK_SDC="$(SDC_DIR)/$(TOP).$$mode.sdc $$flat" $(CHECK_BOTH_LEVELS) \
	            CHECK_REPORT=$(CHECKS_DIR)/flat_timing_$${mode}_$$corner.paths); \
	    done; \
	done; \
	exit $$failed

# SHIFT MODE EXCEPTION
# The flat shift constraints make hold false into the first stages of the
# read pointer synchronizers. The check proves every excepted pin to be the D
# pin of a scan flip-flop that scan_en turns to SI in shift mode, on a chain
# that the scan shift simulation passed, so it needs that simulation's log.
CHECK_SCAN_RUN ?= sim-scan
CHECK_SCAN_LOG ?= $(SCAN_DIR)/top.log
CHECK_SHIFT_PROOF = CHECK_CORNER=slow CHECK_SDC=$(SDC_DIR)/$(TOP).shift.sdc \
	CHECK_EXCEPTIONS=$(CHECK_FLAT_SDC_DIR)/$(TOP).shift.flat.sdc CHECK_SCAN_LOG=$(CHECK_SCAN_LOG) $(CHECK_BOTH_LEVELS)

check-shift-exception: check-views-lane check-views-top $(CHECK_SCAN_RUN)
	@failed=0; corner=slow; \
	$(call check_session,shift_exception.tcl,$(CHECKS_DIR)/shift_exception.log,$(CHECK_SHIFT_PROOF)); \
	exit $$failed

# UTILIZATION
check-utilization:
	@failed=0; \
	$(call check_session,utilization.tcl,$(CHECKS_DIR)/utilization_lane.log,CHECK_LEVEL=$(LANE) CHECK_LAYOUT=$(CHECK_LANE_LAYOUT)); \
	$(call check_session,utilization.tcl,$(CHECKS_DIR)/utilization_top.log,CHECK_LEVEL=$(TOP) CHECK_LAYOUT=$(CHECK_TOP_LAYOUT) \
	    CHECK_LANE_LEF=$(CHECK_LANE_LEF)); \
	exit $$failed

# TOPMETAL2 SPACING
# The lane's grid ends on TopMetal1, so its GDS must hold no TopMetal2.
check-tm2:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	$(CHECK_PYTHON) scripts/tm2_spacing.py $(CHECK_TOP_GDS) > $(CHECKS_DIR)/tm2_top.log 2>&1 || failed=1; \
	$(CHECK_PYTHON) scripts/tm2_spacing.py $(CHECK_LANE_GDS) --expect-none > $(CHECKS_DIR)/tm2_lane.log 2>&1 || failed=1; \
	grep -Eh '^(PASS|FAIL|pair) |TopMetal2 shapes,|CHECK ' $(CHECKS_DIR)/tm2_top.log $(CHECKS_DIR)/tm2_lane.log || tail -5 $(CHECKS_DIR)/tm2_*.log; \
	exit $$failed

# OUTLINE
# Every shape of each level's GDS lies inside the die area of its final DEF,
# and every pin and obstruction of its LEF inside the LEF's SIZE.
CHECK_TOP_LEF ?= $(TOP_HANDOFF)/$(TOP).lef
check-outline:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	$(CHECK_PYTHON) scripts/check_outline.py --gds $(CHECK_LANE_GDS):$(CHECK_LANE_LAYOUT) --gds $(CHECK_TOP_GDS):$(CHECK_TOP_LAYOUT) \
	    --lef $(CHECK_LANE_LEF) --lef $(CHECK_TOP_LEF) > $(CHECKS_DIR)/outline.log 2>&1 || failed=1; \
	grep -E '^(PASS|FAIL|past) |CHECK ' $(CHECKS_DIR)/outline.log || tail -5 $(CHECKS_DIR)/outline.log; \
	exit $$failed

# Each case must fail on the item that its name begins with. The GDS cases
# are written by their generator, the LEF cases are kept as they are.
OUTLINE_CASES := $(CHECKS_DIR)/cases/outline
check-outline-cases:
	@mkdir -p $(OUTLINE_CASES)
	@$(CHECK_PYTHON) tests/cases/outline/generate.py $(OUTLINE_CASES)
	@failed=0; \
	for case in $(OUTLINE_CASES)/*.gds tests/cases/outline/*.lef; do \
	    name=$$(basename $$case); name=$${name%.*}; log=$(OUTLINE_CASES)/$$name.log; \
	    option=--gds; [ "$${case##*.}" = lef ] && option=--lef; \
	    if $(CHECK_PYTHON) scripts/check_outline.py $$option $$case > $$log 2>&1; then \
	        echo "$$case: the check passed a bad input"; failed=1; \
	    elif ! grep -m1 "^FAIL $${name%%_*}:" $$log; then \
	        echo "$$case: no failure of $${name%%_*}"; tail -5 $$log; failed=1; \
	    fi; \
	done; \
	exit $$failed

# CORRIDOR COUNT
# Each case changes the top's floorplan in one way, and the floorplan stage
# must stop on the corridor's spare.
CORRIDOR_CASES := $(CHECKS_DIR)/cases/corridor
check-corridor-cases: $(BUILD)/$(TOP)/synth.v $(TOP_LANE_VIEWS)
	@failed=0; \
	for case in tests/cases/corridor/*.tcl; do \
	    name=$$(basename $$case .tcl); out=$(CORRIDOR_CASES)/$$name; mkdir -p $$out; \
	    if ( FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(TOP) FLOW_NETLIST=$(BUILD)/$(TOP)/synth.v FLOW_SDC=constraints/$(TOP).func.sdc \
	        FLOW_OUT=$$out/floorplan.odb FLOW_REPORTS=$$out FLOW_THREADS=$(THREADS) FLOW_CASE=$$case \
	        FLOW_LANE_LEF=$(TOP_LANE_DIR)/$(LANE).lef FLOW_LANE_LIB=$(TOP_LANE_DIR)/$(LANE)_slow.lib \
	        $(call layout,flow/top/floorplan.tcl,$$out/floorplan.log) ) > /dev/null 2>&1; then \
	        echo "$$case: the floorplan passed a bad input"; failed=1; \
	    elif ! grep -m1 'corridor spare under' $$out/floorplan.log; then \
	        echo "$$case: no failure of the corridor spare"; tail -5 $$out/floorplan.log; failed=1; \
	    else \
	        grep '^corridor' $$out/floorplan_top.txt; \
	    fi; \
	done; \
	exit $$failed

checks: check-gray check-clock check-clock-slew check-flat-timing check-shift-exception check-utilization check-tm2 check-outline

# BAD INPUTS
# Every case in tests/cases/<check>/ is run at the slow corner and must fail
# as its name says. The flat ones need the top's final layout.
check-cases: check-cases-lane check-cases-flat check-outline-cases check-corridor-cases

check-cases-lane: check-views-lane
	@failed=0; corner=slow; \
	for case in tests/cases/gray/*.tcl; do \
	    $(call check_case,gray_report.tcl,$(CHECKS_DIR)/cases/gray,CHECK_CORNER=slow CHECK_SCOPE=lane CHECK_CASE=$$case \
	        CHECK_SDC=$(SDC_DIR)/$(LANE).func.sdc $(CHECK_LANE_LEVELS)); \
	done; \
	for case in tests/cases/gray/*.py; do \
	    spef=$(CHECKS_DIR)/cases/gray/$$(basename $$case .py).spef; mkdir -p $$(dirname $$spef); \
	    $(CHECK_PYTHON) $$case $(LANE_CHECK_VIEWS)/$(LANE)_slow.spef $(TECH_LEF) $$spef || failed=1; \
	    $(call check_case,gray_report.tcl,$(CHECKS_DIR)/cases/gray,CHECK_CORNER=slow CHECK_SCOPE=lane \
	        CHECK_SDC=$(SDC_DIR)/$(LANE).func.sdc CHECK_LANE_NETLIST=$(LANE_CHECK_VIEWS)/$(LANE).v CHECK_LANE_SPEF=$$spef); \
	done; \
	for case in tests/cases/clock/*.tcl; do \
	    $(call check_case,clock_report.tcl,$(CHECKS_DIR)/cases/clock,CHECK_CORNER=slow CHECK_SCOPE=lane CHECK_CASE=$$case \
	        CHECK_SDC=$(SDC_DIR)/$(LANE).func.sdc $(CHECK_LANE_LEVELS)); \
	done; \
	for case in tests/cases/clock_slew/*.sdc; do \
	    $(call check_case,clock_slew.tcl,$(CHECKS_DIR)/cases/clock_slew,CHECK_CORNER=slow CHECK_SCOPE=lane \
	        CHECK_SDC="$(SDC_DIR)/$(LANE).func.sdc $$case" $(CHECK_LANE_LEVELS)); \
	done; \
	for case in tests/cases/clock_slew/*.tcl; do \
	    $(call check_case,clock_slew.tcl,$(CHECKS_DIR)/cases/clock_slew,CHECK_CORNER=slow CHECK_SCOPE=lane CHECK_CASE=$$case \
	        CHECK_SDC=$(SDC_DIR)/$(LANE).func.sdc $(CHECK_LANE_LEVELS)); \
	done; \
	for case in tests/cases/utilization/*.tcl; do \
	    $(call check_case,utilization.tcl,$(CHECKS_DIR)/cases/utilization,CHECK_LEVEL=$(LANE) CHECK_CASE=$$case \
	        CHECK_LAYOUT=$(CHECK_LANE_LAYOUT)); \
	done; \
	for case in tests/cases/tm2_spacing/*.txt; do \
	    name=$$(basename $$case .txt); log=$(CHECKS_DIR)/cases/tm2_spacing/$$name.log; mkdir -p $$(dirname $$log); \
	    if $(CHECK_PYTHON) scripts/tm2_spacing.py $(CHECK_LANE_GDS) --case $$case > $$log 2>&1; then \
	        echo "$$case: the check passed a bad input"; failed=1; \
	    elif ! grep -m1 "^FAIL $${name%%_*}:" $$log; then \
	        echo "$$case: no failure of $${name%%_*}"; tail -5 $$log; failed=1; \
	    fi; \
	done; \
	exit $$failed

check-cases-flat: check-views-lane check-views-top $(CHECK_SCAN_RUN)
	@failed=0; corner=slow; \
	for case in tests/cases/clock_flat/*.tcl; do \
	    $(call check_case,clock_report.tcl,$(CHECKS_DIR)/cases/clock_flat,CHECK_CORNER=slow CHECK_SCOPE=flat CHECK_CASE=$$case \
	        CHECK_SDC=$(SDC_DIR)/$(TOP).func.sdc $(CHECK_BOTH_LEVELS)); \
	done; \
	for case in tests/cases/flat_timing/*.tcl; do \
	    flat=$$(ls $(CHECK_FLAT_SDC_DIR)/$(TOP).func.flat.sdc 2>/dev/null); \
	    $(call check_case,flat_timing.tcl,$(CHECKS_DIR)/cases/flat_timing,CHECK_CORNER=slow CHECK_MODE=func CHECK_CASE=$$case \
	        CHECK_SDC="$(SDC_DIR)/$(TOP).func.sdc $$flat" $(CHECK_BOTH_LEVELS)); \
	done; \
	for case in tests/cases/shift_exception/*.tcl; do \
	    $(call check_case,shift_exception.tcl,$(CHECKS_DIR)/cases/shift_exception,CHECK_CASE=$$case $(CHECK_SHIFT_PROOF)); \
	done; \
	exit $$failed

# MEAN CLOCK ARRIVAL
# The figure that the port budgets count from, at each corner, for the
# integration notes.
.PHONY: clock-mean
clock-mean: $(TOP_DB) $(FINAL_LANE_VIEWS)
	@for mode in func shift; do for corner in slow typ fast; do \
	    clocks="core_clk ctl_clk"; [ $$mode = shift ] && clocks=scan_clk; \
	    FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(TOP) FLOW_IN=$(TOP_DB) FLOW_SDC=$(SDC_DIR)/$(TOP).$$mode.sdc \
	    FLOW_REPORTS=$(CHECKS_DIR) FLOW_THREADS=$(THREADS) FLOW_CORNER=$$corner MEAN_CLOCKS="$$clocks" \
	    FLOW_LANE_LEF=$(FINAL_LANE_DIR)/$(LANE).lef FLOW_LANE_LIB=$(FINAL_LANE_DIR)/$(LANE)_$$corner.lib \
	    $(call layout,scripts/clock_mean.tcl,$(CHECKS_DIR)/clock_mean_$${mode}_$$corner.log) || exit 1; \
	    grep '^mean ' $(CHECKS_DIR)/clock_mean_$${mode}_$$corner.log; \
	done; done

# CLOCK-GATING REPORT
# Worst setup and hold at the gates' enables of each level at each corner.
.PHONY: gating-report
gating-report: $(LANE_DB) $(TOP_DB)
	@for level in $(LANE) $(TOP); do for corner in slow typ fast; do \
	    extra=; [ $$level = $(TOP) ] && extra="FLOW_LANE_LEF=$(FINAL_LANE_DIR)/$(LANE).lef FLOW_LANE_LIB=$(FINAL_LANE_DIR)/$(LANE)_$$corner.lib"; \
	    database=$(LANE_DB); [ $$level = $(TOP) ] && database=$(TOP_DB); \
	    env FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$$level FLOW_IN=$$database FLOW_SDC=$(SDC_DIR)/$$level.func.sdc \
	    FLOW_REPORTS=$(CHECKS_DIR) FLOW_THREADS=$(THREADS) FLOW_CORNER=$$corner $$extra \
	    $(call layout,scripts/gating_report.tcl,$(CHECKS_DIR)/gating_$${level}_$$corner.log) || exit 1; \
	    grep -E '^(parasitics|gating|FAIL) ' $(CHECKS_DIR)/gating_$${level}_$$corner.log; \
	done; done

# RESET-DOMAIN CROSSINGS
# Every point of the final netlists (the lane, the top with the lanes as
# blocks, and both flat) must have a disposition in the table that the rule
# allows; a miss is open only where signoff/pending lists its key.
RDC_DIR := $(CHECKS_DIR)/rdc
RDC_TABLE := eco/rdc_dispositions.toml
RDC_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RDC_LIST = $(PYTHON_EXE) scripts/rdc_points.py --liberty $(RDC_LIBERTY)
rdc_netlists_lane = $(LANE_FINAL).v
rdc_netlists_top = $(TOP_FINAL).v
rdc_netlists_flat = $(TOP_FINAL).v $(LANE_FINAL).v
rdc_top_lane = $(LANE)
rdc_top_top = $(TOP)
rdc_top_flat = $(TOP)

.PHONY: rdc-points rdc-points-cases
rdc-points: $(LANE_FINAL).v $(TOP_FINAL).v
	@mkdir -p $(RDC_DIR); failed=0; \
	for level in lane top flat; do \
	    case $$level in lane) netlists="$(rdc_netlists_lane)"; top=$(LANE);; \
	        top) netlists="$(rdc_netlists_top)"; top=$(TOP);; \
	        flat) netlists="$(rdc_netlists_flat)"; top=$(TOP);; esac; \
	    $(RDC_LIST) --netlist $$netlists --top $$top --blocks $(LANE) --table $(RDC_TABLE) --level $$level \
	        --pending signoff/pending --out $(RDC_DIR)/$$level.tsv > $(RDC_DIR)/$$level.log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL|OPEN|stands|[0-9]+ point)' $(RDC_DIR)/$$level.log; \
	done; \
	exit $$failed

# The 1.2 netlists must fail, naming the three points that the review named,
# and each bad table in tests/cases/rdc_points must fail on the top's final
# netlist with the message that its "expect:" line gives.
RDC_NAMED := 'u_axi_regs/config_write\[\*\] -> u_axi_regs/copy_write\[\*\]' \
    'u_axi_regs/(ar_held|axi_rvalid) -> u_axi_regs/pop_command' 'u_lane0/u_capture/write_run -> u_lane0/u_capture/write_bin\[\*\]'
# The 1.2 netlists are the 115 MHz build's, also beside a grade.
RDC_BASE_BUILD ?= $(BUILD)
rdc-points-cases: $(TOP_FINAL).v
	@mkdir -p $(RDC_DIR); failed=0; \
	if $(RDC_LIST) --netlist $(RDC_BASE_BUILD)/$(TOP)/final.v $(RDC_BASE_BUILD)/$(LANE)/final.v --top $(TOP) --blocks $(LANE) \
	    --table $(RDC_TABLE) --level flat --out $(RDC_DIR)/release_1_2.tsv > $(RDC_DIR)/release_1_2.log 2>&1; then \
	    echo "1.2 netlists: the listing passed"; failed=1; \
	fi; \
	grep -E '^(FAIL rdc|[0-9]+ point)' $(RDC_DIR)/release_1_2.log; \
	for named in $(RDC_NAMED); do \
	    grep -m1 -E "^FAIL point $$named: no disposition" $(RDC_DIR)/release_1_2.log || { echo "1.2 netlists: $$named not named"; failed=1; }; \
	done; \
	if $(RDC_LIST) --netlist $(RDC_BASE_BUILD)/$(LANE)/final.v --top $(LANE) --table $(RDC_TABLE) --level lane \
	    > $(RDC_DIR)/release_1_2_lane.log 2>&1; then echo "1.2 lane: the listing passed"; failed=1; fi; \
	grep -m1 -E "^FAIL point u_capture/write_run -> u_capture/write_bin" $(RDC_DIR)/release_1_2_lane.log || failed=1; \
	for case in tests/cases/rdc_points/*.toml; do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); log=$(RDC_DIR)/case_$$(basename $$case .toml).log; \
	    if $(RDC_LIST) --netlist $(TOP_FINAL).v --top $(TOP) --blocks $(LANE) --table $$case --level top > $$log 2>&1; then \
	        echo "$$case: the listing passed a bad table"; failed=1; \
	    elif line=$$(grep -m1 -F "$$expect" $$log); then echo "$$case: $$line"; \
	    else echo "$$case: no failure '$$expect'"; tail -3 $$log; failed=1; fi; \
	done; \
	exit $$failed
