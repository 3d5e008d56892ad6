# RELEASE 2.1 TO 2.3 REPAIRS
# The repairs of the window's lanes, the rejoin, the seek watchdog and the
# planner are a third patch, applied after the reset and metal patches, the
# scheduler's sampling of SCHED_MASK and SNAP_LENGTH a fourth, and the
# restart of a choice of satellite that is left a fifth. Both products ship
# this RTL, and each product's top is laid out again from it.
REPAIR_DIR := $(BUILD)/repair
REPAIR_SRC := $(REPAIR_DIR)/src
REPAIR_PATCH := eco/rejoin.patch
SAMPLING_PATCH := eco/sampling.patch
CHOICE_PATCH := eco/choice.patch
REPAIR_PATCHES = $(ECO_PATCH) $(METAL_PATCH) $(REPAIR_PATCH) $(SAMPLING_PATCH) $(CHOICE_PATCH)

$(REPAIR_DIR)/src.sum: FORCE
	$(call stamp,$(REPAIR_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(REPAIR_SRC)/applied: $(REPAIR_DIR)/src.sum
	rm -rf $(REPAIR_SRC) && mkdir -p $(REPAIR_SRC)
	cp -r --parents $(ECO_COPIED) $(REPAIR_SRC)/
	for patch in $(REPAIR_PATCHES); do patch -s -p1 -d $(REPAIR_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: repair-source
repair-source: $(REPAIR_SRC)/applied

# TOP SPARE CELLS
# Both products' tops are laid out afresh, so the spare groups of each stay
# out of the lane column (the lanes and the channels between them, up to the
# strip), whose cells are left out of the reach. Named by instance as at 1.4,
# the channel cells change with each new tree, and groups put into the
# channels made the router move 170 crossing nets (run grade-build-6). The
# router may move other nets of the strip to reach a group's pins (about 180
# in runs grade-build-6 and 7). Sign-off judges every net again, and the
# frozen check counts them.
SPARE_PLAN_OPTIONS_$(TOP) := --exempt-box 24.96 0 1328.64 3141.18
SPARE_CHECK_OPTIONS_$(TOP) := --exempt-box 24.96 0 1328.64 3141.18
SPARE_EXEMPT_TOP := ^(lane_repeater_[0-9]+|core_clk_pad[0-9]+|ANTENNA_[0-9]+)\Z
SPARE_FLOW_VARS_$(TOP) := FLOW_SPARES_REROUTE=1

ifeq ($(GRADE),)

# THE 115 MHZ TOP
# The lane is the 1.4 lane. The top is synthesized from the repaired RTL on
# that lane's views and laid out by the top's stages in its own folder, with
# the 115 MHz product's settings (flow/g115): leaf clusters of seven and
# every pin where release 1.5 has it. The spare insertion then takes its
# finished database.
REPAIR_TOP := $(REPAIR_DIR)/$(TOP)
REPAIR_TOP_SOURCES = $(addprefix $(REPAIR_SRC)/,$(TOP_SOURCES))
REPAIR_LANE_DIR ?= $(SPARE_LANE)/views
REPAIR_LANE_VIEWS := $(REPAIR_LANE_DIR)/$(LANE).lef $(foreach corner,slow typ fast,$(REPAIR_LANE_DIR)/$(LANE)_$(corner).lib)
REPAIR_FLOW_INPUTS := $(sort $(wildcard flow/g115/*.tcl))
REPAIR_FLOW_VARIABLES := FLOW_GRADE=g115 FLOW_LANE_LEF=$(REPAIR_LANE_DIR)/$(LANE).lef FLOW_LANE_LIB=$(REPAIR_LANE_DIR)/$(LANE)_slow.lib

$(REPAIR_TOP)/synth.sum: FORCE $(REPAIR_SRC)/applied $(REPAIR_LANE_VIEWS)
	$(call stamp,$(REPAIR_TOP_SOURCES) $(SDC_DIR)/$(TOP).func.sdc $(SYNTH_SCRIPTS) $(REPAIR_LANE_VIEWS),$(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(REPAIR_TOP)/synth.v: $(REPAIR_TOP)/synth.sum
	$(call synthesize,$(TOP),$(patsubst $(REPAIR_SRC)/$(CLOCK_MUX_RTL),$(CLOCK_MUX_RTL),$(REPAIR_TOP_SOURCES)),$(SLOW_LIBERTY) $(REPAIR_LANE_DIR)/$(LANE)_slow.lib,$(SDC_DIR)/$(TOP).func.sdc,$@,$(@D)/synth)

$(REPAIR_TOP)/finish.def: $(REPAIR_TOP)/finish.odb ;

.PHONY: repair-synth repair-top
repair-synth: $(REPAIR_TOP)/synth.v
repair-top: $(REPAIR_TOP)/finish.odb

SPARE_TOP_FROM := $(REPAIR_TOP)/finish.odb

# The final top netlist is the one that the reset-domain cases run.
ECO_TOP_NETLIST := $(TOP_FINAL).v

# EQUIVALENCE
# The top's final netlist against the repaired RTL, through its own
# synthesis and hints.
EQUIV_SYNTH_DIR_$(TOP) := $(REPAIR_TOP)
EQUIV_SOURCES_$(TOP) = $(REPAIR_TOP_SOURCES)

# DESIGN DESCRIPTION
# The top's sign-off reads the repaired RTL, specification and constraints,
# and the locked testbench.
REPAIR_DESIGNS := $(REPAIR_DIR)/designs/$(TOP).json

$(REPAIR_DIR)/designs/%.json: designs/%.json scripts/eco_design.py $(REPAIR_SRC)/applied
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/eco_design.py $< $@ $(REPAIR_SRC)

.PHONY: repair-design
repair-design: $(REPAIR_DESIGNS)

# THE LANE OF RELEASE 1.5
# The lane is rebuilt from this tree and must keep the checksum of its GDS in
# runs release-1.4 and release-1.5. The top's GDS in its place must fail.
RELEASE_15_LANE_SHA256 := 6bd564b6a64ce080b7e4a4324fcbbf43216815c3bb7d351e33cb331391119541

.PHONY: lane-release lane-release-cases
lane-release: $(LANE_FINAL).gds
	@$(call checksums,$(LANE_FINAL).gds=$(RELEASE_15_LANE_SHA256))

lane-release-cases: $(TOP_FINAL).gds
	@if $(call checksums,$(TOP_FINAL).gds=$(RELEASE_15_LANE_SHA256)); then \
	    echo "FAIL: the top's GDS passed as the lane's"; exit 1; fi

# PIN PLACES OF RELEASE 1.5
# The top's abstract, written back into pin places, must equal the committed
# places of release 1.5, and its outline must be that release's. A copy with
# one pin moved by a track and a copy one row higher must each fail.
PIN_PLACES_FILE := flow/g115/reacq_top.pins.tcl
PIN_PLACES_SIZE := 1338.72 BY 3743.04
PIN_PLACES_DIR := $(BUILD)/pin_places

# $(call pin_places_check,abstract,folder): shell text, failed=1 on a difference
pin_places_check = mkdir -p $(2); \
	if ! $(PYTHON_EXE) scripts/pin_places.py $(1) --out $(2)/places.tcl > $(2)/places.log 2>&1; then \
	    cat $(2)/places.log; failed=1; \
	elif ! diff <(tail -n +2 $(2)/places.tcl) <(tail -n +2 $(PIN_PLACES_FILE)) > $(2)/places.diff; then \
	    echo "FAIL pin-places: $(1): $$(grep -c '^[<>]' $(2)/places.diff) lines differ from $(PIN_PLACES_FILE)"; failed=1; \
	elif ! grep -q '^  SIZE $(PIN_PLACES_SIZE) ;' $(1); then \
	    echo "FAIL pin-places: $(1): $$(grep -m1 '^  SIZE' $(1) | tr -s ' '), not $(PIN_PLACES_SIZE)"; failed=1; \
	else \
	    echo "PASS pin-places: $(1): $$(tail -n +2 $(2)/places.tcl | wc -l) pins where release 1.5 has them, SIZE $(PIN_PLACES_SIZE)"; \
	fi

.PHONY: pin-places-check pin-places-check-cases
pin-places-check: $(TOP_HANDOFF)/$(TOP).lef
	@failed=0; $(call pin_places_check,$<,$(PIN_PLACES_DIR)); exit $$failed

pin-places-check-cases: $(TOP_HANDOFF)/$(TOP).lef
	@mkdir -p $(PIN_PLACES_DIR)/cases; failed=0; \
	awk '/^  PIN axi_awaddr\[2\]$$/ { moved = 1 } moved && /^ *RECT / { $$2 += 0.48; $$4 += 0.48; moved = 0 } { print }' $< \
	    > $(PIN_PLACES_DIR)/cases/moved.lef; \
	sed 's/^  SIZE 1338.72 BY 3743.04 ;/  SIZE 1338.72 BY 3746.82 ;/' $< > $(PIN_PLACES_DIR)/cases/higher.lef; \
	for case in moved higher; do \
	    result=$$(failed=0; $(call pin_places_check,$(PIN_PLACES_DIR)/cases/$$case.lef,$(PIN_PLACES_DIR)/cases/$$case); echo "failed=$$failed"); \
	    echo "$$result" | grep -v '^failed='; \
	    echo "$$result" | grep -q '^failed=1$$' || { echo "FAIL: the $$case copy passed"; failed=1; }; \
	done; exit $$failed

# REPAIR CASES
# The repairs' cases must fail on the RTL of release 1.5.
REPAIR_BASE_SRC := $(METAL_SRC)

# RELEASE 1.5 CASES
# The release 1.5 cases run on the shipped RTL and the final netlists.
METAL_CASE_SRC := $(REPAIR_SRC)
METAL_TOP_NETLIST := $(TOP_FINAL).v

# HAND-OFF PACKAGE
# The top's own files after the spare insertion, as at the grade.
VERSION := 2.3
PACKAGE_CHECKS := scan-list spare-check base-layers-digest
TOP_PACKAGE_FILES = \
	--file $(TOP).gds $(TOP_FINAL).gds "GDS streamed from the spare insertion's DEF, the lane's GDS merged in" \
	$(call package_views,$(TOP),$(TOP_HANDOFF),spare insertion) \
	--file $(TOP).v $(TOP_FINAL).v 'netlist of the spare insertion' \
	$(call package_sdc,$(TOP).func.sdc $(TOP).shift.sdc $(TOP).func.flat.sdc $(TOP).shift.flat.sdc) \
	--file $(TOP).scan_chains.txt $(SCAN_LIST_DIR)/$(TOP).txt 'scan chains traced in the final netlists of both levels' \
	--file $(TOP).spares.tsv $(SPARE_CHECK_DIR)/$(TOP)_spares.tsv 'spare cells listed by the spare check' \
	--file $(TOP).base_layers.txt $(BASE_REPORTS)/$(TOP).digest 'digest of the base layers of the GDS'

# The reset-domain listing's bad input reads the 1.2 netlists of both levels.
rdc-points-cases: $(BUILD)/$(LANE)/finish.odb $(BUILD)/$(TOP)/finish.odb

endif
