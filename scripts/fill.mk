.PHONY: fill-cases

# FILL
# Each level's GDS is streamed unfilled and filled in a step of its own, with
# the kit's fill script driven by flow/common/fill.py. The lane fills its own
# routing layers. TopMetal1 and TopMetal2 are filled once, at the top, where
# the top's wires over the lanes are drawn. The top fills its lower metals
# only outside the lanes, and neither level fills lower metals inside an SRAM.
# The top also fills Activ, outside every cell, to reach the kit's global
# minimum (AFil.g), which the lanes alone leave it short of.
KIT_FILL := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py \
            $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/macros/sg13g2_filler_*Metal.lym)
LANE_FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
LANE_FILL_KEEP_OUT := RM_IHPSG13_*
TOP_FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Activ
TOP_FILL_KEEP_OUT := $(LANE) RM_IHPSG13_*

# $(call fill,level,unfilled GDS,layers,keep-out patterns)
define fill
	$(PYTHON_EXE) flow/common/fill.py $(2) $@ --top $(1) --layers $(3) --keep-out $(foreach pattern,$(4),'$(pattern)') \
	    --work $(BUILD)/$(1)/fill > $(BUILD)/$(1)/fill.log 2>&1 || { tail -20 $(BUILD)/$(1)/fill.log; exit 1; }
	grep '^fill ' $(BUILD)/$(1)/fill.log
endef

$(BUILD)/$(LANE)/fill.sum: FORCE $(LANE_FINAL)_unfilled.gds
	$(call stamp,$(LANE_FINAL)_unfilled.gds flow/common/fill.py $(KIT_FILL),$(LANE_FILL_LAYERS) $(LANE_FILL_KEEP_OUT))

$(LANE_FINAL).gds: $(BUILD)/$(LANE)/fill.sum
	$(call fill,$(LANE),$(LANE_FINAL)_unfilled.gds,$(LANE_FILL_LAYERS),$(LANE_FILL_KEEP_OUT))

$(BUILD)/$(TOP)/fill.sum: FORCE $(TOP_FINAL)_unfilled.gds
	$(call stamp,$(TOP_FINAL)_unfilled.gds flow/common/fill.py $(KIT_FILL),$(TOP_FILL_LAYERS) $(TOP_FILL_KEEP_OUT))

$(TOP_FINAL).gds: $(BUILD)/$(TOP)/fill.sum
	$(call fill,$(TOP),$(TOP_FINAL)_unfilled.gds,$(TOP_FILL_LAYERS),$(TOP_FILL_KEEP_OUT))

# BAD INPUTS
# Each case in tests/cases/fill/ is a small layout in text. The fill step must
# fail on it with the message that the case's "expect:" line gives.
FILL_CASES_DIR := $(BUILD)/fill_cases

fill-cases:
	@failed=0; \
	for case in tests/cases/fill/*.txt; do \
	    name=$$(basename $$case .txt); folder=$(FILL_CASES_DIR)/$$name; mkdir -p $$folder; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    $(PYTHON_EXE) scripts/fill_case.py $$case $$folder/input.gds || exit 1; \
	    if $(PYTHON_EXE) flow/common/fill.py $$folder/input.gds $$folder/output.gds --top fill_case \
	        --layers $(TOP_FILL_LAYERS) --work $$folder > $$folder/fill.log 2>&1; then \
	        echo "$$case: the fill step passed a bad input"; failed=1; \
	    elif [ -n "$$expect" ] && line=$$(grep -F -m1 "ERROR $$expect" $$folder/fill.log); then \
	        echo "$$case: $$line"; \
	    else \
	        echo "$$case: no failure '$$expect'"; tail -5 $$folder/fill.log; failed=1; \
	    fi; \
	done; \
	exit $$failed

# FILL AND TIMING
# The worst layer's rise of wire capacitance from fill in each level, and the
# slow-corner setup slack of the lane and of the flat design timed again with
# every net's capacitance raised by it. The check views come from checks.mk.
FILL_SLACK_DIR := $(BUILD)/fill_slack
# Another filled pair, such as an earlier release, may be named on the command line.
FILL_LANE_GDS ?= $(LANE_FINAL).gds
FILL_TOP_GDS ?= $(TOP_FINAL).gds
fill_scale = $$($(PYTHON_EXE) scripts/fill_coupling.py $(1) --top $(2) | tee $(FILL_SLACK_DIR)/$(2)_coupling.log \
	| sed -n 's/^worst layer .* x//p')

.PHONY: fill-slack
fill-slack: $(FILL_LANE_GDS) $(FILL_TOP_GDS) check-views-lane check-views-top
	@mkdir -p $(FILL_SLACK_DIR)
	@lane=$(call fill_scale,$(FILL_LANE_GDS),$(LANE)); top=$(call fill_scale,$(FILL_TOP_GDS),$(TOP)); \
	cat $(FILL_SLACK_DIR)/*_coupling.log; \
	[ -n "$$lane" ] && [ -n "$$top" ] || exit 1; \
	CHECK_CORNER=slow CHECK_SCOPE=lane CHECK_SDC=constraints/$(LANE).func.sdc CHECK_LANE_FILL_SCALE=$$lane \
	    CHECK_LANE_NETLIST=$(LANE_CHECK_VIEWS)/$(LANE).v CHECK_LANE_SPEF=$(LANE_CHECK_VIEWS)/$(LANE)_slow.spef \
	    CHECK_WORK=$(FILL_SLACK_DIR) CHECK_THREADS=$(THREADS) $(call layout,scripts/fill_slack.tcl,$(FILL_SLACK_DIR)/lane.log); \
	CHECK_CORNER=slow CHECK_SCOPE=flat CHECK_SDC="constraints/$(TOP).func.sdc $(wildcard constraints/$(TOP).func.flat.sdc)" \
	    CHECK_LANE_FILL_SCALE=$$lane CHECK_TOP_FILL_SCALE=$$top \
	    CHECK_LANE_NETLIST=$(LANE_CHECK_VIEWS)/$(LANE).v CHECK_LANE_SPEF=$(LANE_CHECK_VIEWS)/$(LANE)_slow.spef \
	    CHECK_TOP_NETLIST=$(TOP_CHECK_VIEWS)/$(TOP).v CHECK_TOP_SPEF=$(TOP_CHECK_VIEWS)/$(TOP)_slow.spef \
	    CHECK_WORK=$(FILL_SLACK_DIR) CHECK_THREADS=$(THREADS) $(call layout,scripts/fill_slack.tcl,$(FILL_SLACK_DIR)/flat.log); \
	grep -h -E '^(corner|setup|fill costs)' $(FILL_SLACK_DIR)/lane.log $(FILL_SLACK_DIR)/flat.log
