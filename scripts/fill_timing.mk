.PHONY: fill-timing fill-views-lane fill-views-top fill-timing-cases

# FILLED VIEWS
# Each level's netlist and parasitics at both corners as in checks.mk, with
# the level's own metal fill from its final GDS in the extraction. The lane's
# fill stays in the lane's views, and the top's views hold the top's fill
# alone.
FILL_CHECKS_DIR := $(BUILD)/checks_fill
FILL_TIMING_DIR := $(BUILD)/fill_timing
LANE_FILL_VIEWS := $(FILL_CHECKS_DIR)/$(LANE)
TOP_FILL_VIEWS := $(FILL_CHECKS_DIR)/$(TOP)

# $(call fill_views,level,GDS,layout,folder,variables)
fill_views = mkdir -p $(4); \
	if $(CHECK_PYTHON) scripts/fill_views.py $(2) $(4)/fill.txt --top $(1) > $(4)/fill.log 2>&1; then \
	    grep '^fill ' $(4)/fill.log; \
	    $(call check_session,fill_views.tcl,$(4)/views.log,CHECK_LEVEL=$(1) CHECK_LAYOUT=$(3) CHECK_FILL=$(4)/fill.txt \
	        CHECK_VIEWS=$(4) $(5)); \
	else \
	    failed=1; grep '^FAIL ' $(4)/fill.log || tail -5 $(4)/fill.log; \
	fi

fill-views-lane:
	@failed=0; \
	$(call fill_views,$(LANE),$(CHECK_LANE_GDS),$(CHECK_LANE_LAYOUT),$(LANE_FILL_VIEWS)); \
	exit $$failed

fill-views-top:
	@failed=0; \
	$(call fill_views,$(TOP),$(CHECK_TOP_GDS),$(CHECK_TOP_LAYOUT),$(TOP_FILL_VIEWS),CHECK_LANE_LEF=$(CHECK_LANE_LEF)); \
	exit $$failed

# TIMING WITH AND WITHOUT FILL
# The checks' sessions and each level's own setup and hold, run once on the
# unfilled views of checks.mk and once on the filled ones. The top alone sees
# its lanes through the routed lane's timing views, which hold no fill.
fill_lane_levels = CHECK_LANE_NETLIST=$(1)/$(LANE)/$(LANE).v CHECK_LANE_SPEF=$(1)/$(LANE)/$(LANE)_$$corner.spef
fill_both_levels = $(call fill_lane_levels,$(1)) CHECK_TOP_NETLIST=$(1)/$(TOP)/$(TOP).v \
	CHECK_TOP_SPEF=$(1)/$(TOP)/$(TOP)_$$corner.spef

# $(call fill_sessions,views,logs)
fill_sessions = \
	for corner in $(CHECK_CORNERS); do \
	    $(call check_session,gray_report.tcl,$(2)/gray_lane_$$corner.log,CHECK_CORNER=$$corner CHECK_SCOPE=lane \
	        CHECK_SDC=$(SDC_DIR)/$(LANE).func.sdc $(call fill_lane_levels,$(1))); \
	    $(call check_session,gray_report.tcl,$(2)/gray_flat_$$corner.log,CHECK_CORNER=$$corner CHECK_SCOPE=flat \
	        CHECK_SDC=$(SDC_DIR)/$(TOP).func.sdc $(call fill_both_levels,$(1))); \
	    $(call check_session,clock_report.tcl,$(2)/clock_lane_$$corner.log,CHECK_CORNER=$$corner CHECK_SCOPE=lane \
	        CHECK_SDC=$(SDC_DIR)/$(LANE).func.sdc $(call fill_lane_levels,$(1))); \
	    $(call check_session,clock_report.tcl,$(2)/clock_flat_$$corner.log,CHECK_CORNER=$$corner CHECK_SCOPE=flat \
	        CHECK_SDC=$(SDC_DIR)/$(TOP).func.sdc $(call fill_both_levels,$(1))); \
	    for mode in $(CHECK_MODES); do \
	        flat=$$(ls $(CHECK_FLAT_SDC_DIR)/$(TOP).$$mode.flat.sdc 2>/dev/null); \
	        $(call check_session,flat_timing.tcl,$(2)/flat_timing_$${mode}_$$corner.log,CHECK_CORNER=$$corner \
	            CHECK_MODE=$$mode CHECK_SDC="$(SDC_DIR)/$(TOP).$$mode.sdc $$flat" $(call fill_both_levels,$(1))); \
	        $(call check_session,level_timing.tcl,$(2)/lane_timing_$${mode}_$$corner.log,CHECK_CORNER=$$corner \
	            CHECK_MODE=$$mode CHECK_SCOPE=lane CHECK_SDC=$(SDC_DIR)/$(LANE).$$mode.sdc $(call fill_lane_levels,$(1))); \
	        $(call check_session,level_timing.tcl,$(2)/top_timing_$${mode}_$$corner.log,CHECK_CORNER=$$corner \
	            CHECK_MODE=$$mode CHECK_SCOPE=top CHECK_SDC=$(SDC_DIR)/$(TOP).$$mode.sdc \
	            CHECK_LANE_LIBERTY=$(FINAL_LANE_DIR)/$(LANE)_$$corner.lib $(call fill_both_levels,$(1))); \
	    done; \
	done

# Figures of the table, each the worst of the lines that a session's log
# gives for it.
# $(call fill_row,figure,scope,corner,log,text before the figure,min or max)
fill_row = before=$$(fill_figure $(FILL_TIMING_DIR)/unfilled/$(4) "$(5)" $(6)); \
	after=$$(fill_figure $(FILL_TIMING_DIR)/filled/$(4) "$(5)" $(6)); \
	if [ -z "$$before" ] || [ -z "$$after" ]; then \
	    echo "FAIL table: no figure '$(5)' in $(4)"; failed=1; \
	else \
	    awk -v figure="$(1)" -v scope="$(2)" -v corner="$(3)" -v before=$$before -v after=$$after \
	        'BEGIN { printf "%-18s %-18s %-11s %9.3f %9.3f %+9.3f\n", figure, scope, corner, before, after, after - before }'; \
	fi

fill-timing: check-views-lane check-views-top fill-views-lane fill-views-top
	@rm -rf $(FILL_TIMING_DIR)/unfilled $(FILL_TIMING_DIR)/filled
	@mkdir -p $(FILL_TIMING_DIR)
	@failed=0; start=$$(date +%s); \
	{ $(call fill_sessions,$(CHECKS_DIR),$(FILL_TIMING_DIR)/unfilled); \
	  $(call fill_sessions,$(FILL_CHECKS_DIR),$(FILL_TIMING_DIR)/filled); } > $(FILL_TIMING_DIR)/sessions.log 2>&1; \
	if [ $$failed = 1 ]; then \
	    grep -E '^FAIL |CHECK FAILED' $(FILL_TIMING_DIR)/sessions.log || tail -20 $(FILL_TIMING_DIR)/sessions.log; \
	    echo "FAIL sessions: see $(FILL_TIMING_DIR)/sessions.log"; \
	fi; \
	fill_figure() { \
	    sed -n -E "s#^(PASS|FAIL) $$2 (-?[0-9.]+) ns.*#\2#p" $$1 | sort -g | if [ $$3 = min ]; then head -1; else tail -1; fi; \
	}; \
	{ printf "%-18s %-18s %-11s %9s %9s %9s\n" "figure (ns)" scope corner unfilled filled change; \
	  $(call fill_row,setup slack,lane,func slow,lane_timing_func_slow.log,setup: func slow: worst slack,min); \
	  $(call fill_row,setup slack,top,func slow,top_timing_func_slow.log,setup: func slow: worst slack,min); \
	  $(call fill_row,setup slack,flat,func slow,flat_timing_func_slow.log,setup: func slow: worst slack,min); \
	  for mode in $(CHECK_MODES); do \
	      $(call fill_row,hold slack,lane,$$mode fast,lane_timing_$${mode}_fast.log,hold: $$mode fast: worst slack,min); \
	      $(call fill_row,hold slack,top,$$mode fast,top_timing_$${mode}_fast.log,hold: $$mode fast: worst slack,min); \
	      $(call fill_row,hold slack,flat,$$mode fast,flat_timing_$${mode}_fast.log,hold: $$mode fast: worst slack,min); \
	  done; \
	  for corner in $(CHECK_CORNERS); do \
	      $(call fill_row,core_clk skew,lane,$$corner,clock_lane_$$corner.log,skew: core_clk at $$corner:,max); \
	      $(call fill_row,core_clk skew,flat,$$corner,clock_flat_$$corner.log,skew: core_clk at $$corner:,max); \
	      $(call fill_row,lane_clk skew,lane,$$corner,clock_lane_$$corner.log,skew: lane_clk at $$corner:,max); \
	      $(call fill_row,lane_clk skew,flat (worst lane),$$corner,clock_flat_$$corner.log,skew: lane[0-9]+_clk at $$corner:,max); \
	  done; \
	  for corner in $(CHECK_CORNERS); do \
	      $(call fill_row,Gray spread write,lane,$$corner,gray_lane_$$corner.log,spread: u_capture/write_gray at $$corner:,max); \
	      $(call fill_row,Gray spread read,lane,$$corner,gray_lane_$$corner.log,spread: u_elastic/read_gray at $$corner:,max); \
	      $(call fill_row,Gray spread write,flat (worst lane),$$corner,gray_flat_$$corner.log,spread: u_lane[0-9]+/u_capture/write_gray at $$corner:,max); \
	      $(call fill_row,Gray spread read,flat (worst lane),$$corner,gray_flat_$$corner.log,spread: u_lane[0-9]+/u_elastic/read_gray at $$corner:,max); \
	  done; } > $(FILL_TIMING_DIR)/table.txt; \
	cat $(FILL_TIMING_DIR)/table.txt; \
	echo "fill timing: $$(( $$(date +%s) - start )) s, logs in $(FILL_TIMING_DIR)"; \
	exit $$failed

# BAD INPUTS
# Each case in tests/cases/fill_timing/ is a small layout in text, streamed as
# the lane's GDS, whose filled views must fail on the item that the case's
# name begins with.
FILL_TIMING_CASES := $(FILL_TIMING_DIR)/cases
fill-timing-cases:
	@failed=0; \
	for case in tests/cases/fill_timing/*.txt; do \
	    name=$$(basename $$case .txt); item=$${name%%_*}; folder=$(FILL_TIMING_CASES)/$$name; mkdir -p $$folder; \
	    $(CHECK_PYTHON) scripts/fill_case.py $$case $$folder/input.gds --top $(LANE) || exit 1; \
	    if ( failed=0; $(call fill_views,$(LANE),$$folder/input.gds,$(CHECK_LANE_LAYOUT),$$folder); exit $$failed ) \
	        > $$folder/case.log 2>&1; then \
	        echo "$$case: the filled views passed a bad input"; failed=1; \
	    elif ! grep -m1 "^FAIL $$item:" $$folder/case.log; then \
	        echo "$$case: no failure of $$item"; tail -5 $$folder/case.log; failed=1; \
	    fi; \
	done; \
	exit $$failed
