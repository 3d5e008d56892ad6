.PHONY: path-classes path-classes-views path-classes-cases

# INPUTS
# The final layout of each level, the lane views that the top was built on,
# and the constraints of the same release. A release or trial laid out
# elsewhere is named on the command line.
PATH_CLASSES_DIR ?= $(BUILD)/path_classes
PATH_LANE_LAYOUT ?= $(LANE_FINAL).def
PATH_TOP_LAYOUT ?= $(TOP_FINAL).def
PATH_LANE_VIEWS ?= $(LANE_HANDOFF)
PATH_SDC_DIR ?= $(SDC_DIR)
PATH_CORNER ?= slow
PATH_MODE ?= func

PATH_VIEWS := $(PATH_CLASSES_DIR)/views
PATH_LANE_LEVEL = CHECK_LANE_NETLIST=$(PATH_VIEWS)/$(LANE)/$(LANE).v CHECK_LANE_SPEF=$(PATH_VIEWS)/$(LANE)/$(LANE)_$(PATH_CORNER).spef
PATH_TOP_LEVEL = CHECK_TOP_NETLIST=$(PATH_VIEWS)/$(TOP)/$(TOP).v CHECK_TOP_SPEF=$(PATH_VIEWS)/$(TOP)/$(TOP)_$(PATH_CORNER).spef
PATH_SCOPE_lane = CHECK_SDC=$(PATH_SDC_DIR)/$(LANE).$(PATH_MODE).sdc $(PATH_LANE_LEVEL)
PATH_SCOPE_top = CHECK_SDC=$(PATH_SDC_DIR)/$(TOP).$(PATH_MODE).sdc $(PATH_TOP_LEVEL) \
	CHECK_LANE_LIBERTY=$(PATH_LANE_VIEWS)/$(LANE)_$(PATH_CORNER).lib
PATH_SCOPE_flat = CHECK_SDC="$(PATH_SDC_DIR)/$(TOP).$(PATH_MODE).sdc $(PATH_SDC_DIR)/$(TOP).$(PATH_MODE).flat.sdc" \
	$(PATH_LANE_LEVEL) $(PATH_TOP_LEVEL)

# $(call path_session,scope,log,variables)
# One session of the report. It passes only if it ends with its verdict.
path_session = if ( CHECK_CORNER=$(PATH_CORNER) CHECK_MODE=$(PATH_MODE) CHECK_SCOPE=$(1) $(PATH_SCOPE_$(1)) $(3) \
	    CHECK_THREADS=$(THREADS) $(call layout,scripts/path_classes.tcl,$(2)) ) > /dev/null 2>&1 \
	    && grep -q '^PATH CLASSES REPORT COMPLETE$$' $(2); then :; else failed=1; fi

# VIEWS
# Each level's netlist and parasitics are taken afresh from its final layout,
# as the flat timing check takes them. No layout is rebuilt here.
path-classes-views:
	@mkdir -p $(PATH_VIEWS)/$(LANE) $(PATH_VIEWS)/$(TOP)
	@CHECK_LEVEL=$(LANE) CHECK_LAYOUT=$(PATH_LANE_LAYOUT) CHECK_VIEWS=$(PATH_VIEWS)/$(LANE) CHECK_THREADS=$(THREADS) \
	    $(call layout,scripts/check_views.tcl,$(PATH_VIEWS)/$(LANE).log)
	@CHECK_LEVEL=$(TOP) CHECK_LAYOUT=$(PATH_TOP_LAYOUT) CHECK_LANE_LEF=$(PATH_LANE_VIEWS)/$(LANE).lef \
	    CHECK_VIEWS=$(PATH_VIEWS)/$(TOP) CHECK_THREADS=$(THREADS) \
	    $(call layout,scripts/check_views.tcl,$(PATH_VIEWS)/$(TOP).log)

# PATH CLASSES
# The worst setup path of every endpoint, by class, for the lane alone, the
# top alone and both flat. The pairs of units whose paths all keep more than
# 5% of the period are left to the logs.
path-classes: path-classes-views
	@failed=0; \
	$(foreach scope,lane top flat,\
	    $(call path_session,$(scope),$(PATH_CLASSES_DIR)/$(scope).log); \
	    grep -E '^(corner|endpoints|class|  fix|named|verdict|FAIL|PATH) ' $(PATH_CLASSES_DIR)/$(scope).log \
	        | grep -vE '^class unit [^:]* from [^:]*: worst [^,]*, failing 0, within 5% 0,' \
	        || tail -5 $(PATH_CLASSES_DIR)/$(scope).log;) \
	exit $$failed

# BAD INPUTS
# Each case must fail on the item that its name begins with: a Tcl case
# changes the lane's constraints once they are read, an SDC case stands in
# for them, and a parasitics file that is not there must stop the session.
PATH_CASES := $(PATH_CLASSES_DIR)/cases

# $(call path_case,case,log,variables)
path_case = name=$$(basename $(1)); name=$${name%.*}; item=$${name%%_*}; \
	if ( CHECK_CORNER=$(PATH_CORNER) CHECK_MODE=$(PATH_MODE) CHECK_SCOPE=lane $(PATH_SCOPE_lane) $(3) \
	    CHECK_THREADS=$(THREADS) $(call layout,scripts/path_classes.tcl,$(2)) ) > /dev/null 2>&1; then \
	    echo "$(1): the report passed a bad input"; failed=1; \
	elif ! grep -m1 "^FAIL $$item:" $(2); then \
	    echo "$(1): no failure of $$item"; tail -5 $(2); failed=1; \
	fi

path-classes-cases: path-classes-views
	@mkdir -p $(PATH_CASES); failed=0; \
	for case in tests/cases/path_classes/*.tcl; do \
	    log=$(PATH_CASES)/$$(basename $$case .tcl).log; \
	    $(call path_case,$$case,$$log,CHECK_CASE=$$case); \
	done; \
	for case in tests/cases/path_classes/*.sdc; do \
	    log=$(PATH_CASES)/$$(basename $$case .sdc).log; \
	    $(call path_case,$$case,$$log,CHECK_SDC=$$case); \
	done; \
	case=$(PATH_CASES)/input_missing.spef; rm -f $$case; \
	$(call path_case,$$case,$(PATH_CASES)/input_missing.log,CHECK_LANE_SPEF=$$case); \
	exit $$failed
