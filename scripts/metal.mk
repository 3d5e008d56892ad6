# RELEASE 1.5 METAL ECO
# The RTL change is a second patch in eco/, applied after the reset patch to
# a copy of the sources. The layout change is made on the routed 1.4 top by
# connecting cells already placed: the change list names each pin that moves
# and its net before and after, and flow/metal/ holds the stage's scripts.
# From release 2.1 the spare insertion's folder holds the top laid out again,
# so the layout targets below (metal-top, metal-paths, metal-eco-cases) run
# only at commit eb6943e, which builds the 1.4 top.
METAL_DIR ?= $(BUILD)/metal
METAL_SRC ?= $(METAL_DIR)/src
METAL_PATCH := eco/metal.patch
METAL_TOP ?= $(METAL_DIR)/$(TOP)
METAL_CHANGES := flow/metal/changes.tsv
METAL_LAYERS := Metal1-Metal3

$(METAL_DIR)/src.sum: FORCE
	$(call stamp,$(ECO_PATCH) $(METAL_PATCH) $(shell find $(ECO_COPIED) -type f | sort),)

$(METAL_SRC)/applied: $(METAL_DIR)/src.sum
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r --parents $(ECO_COPIED) $(METAL_SRC)/
	patch -s -p1 -d $(METAL_SRC) < $(ECO_PATCH)
	patch -s -p1 -d $(METAL_SRC) < $(METAL_PATCH)
	touch $@

METAL_LANE_SOURCES = $(addprefix $(METAL_SRC)/,$(LANE_SOURCES))
METAL_TOP_SOURCES ?= $(addprefix $(METAL_SRC)/,$(TOP_SOURCES))

# REFERENCE NETLIST
# The top's RTL with both patches, synthesized as at 1.2 on the lane's 1.4
# views. It is the sign-off's reference for the final netlist, never laid out.
$(METAL_TOP)/synth.sum: FORCE $(METAL_SRC)/applied $(SPARE_LANE_VIEWS)
	$(call stamp,$(METAL_TOP_SOURCES) $(METAL_SRC)/constraints/$(TOP).func.sdc $(SYNTH_SCRIPTS) $(SPARE_LANE_VIEWS),$(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(METAL_TOP)/synth.v: $(METAL_TOP)/synth.sum
	$(call synthesize,$(TOP),$(patsubst $(METAL_SRC)/$(CLOCK_MUX_RTL),$(CLOCK_MUX_RTL),$(METAL_TOP_SOURCES)),$(SLOW_LIBERTY) $(SPARE_LANE)/views/$(LANE)_slow.lib,$(METAL_SRC)/constraints/$(TOP).func.sdc,$@,$(@D)/synth)

.PHONY: metal-source metal-synth
metal-source: $(METAL_SRC)/applied
metal-synth: $(METAL_TOP)/synth.v

# DESIGN DESCRIPTION
# The top's sign-off reads the RTL, specification and constraints with both
# patches, and the locked testbench.
METAL_DESIGNS := $(METAL_DIR)/designs/$(TOP).json

$(METAL_DIR)/designs/%.json: designs/%.json scripts/eco_design.py $(METAL_SRC)/applied
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/eco_design.py $< $@ $(METAL_SRC)

.PHONY: metal-design
metal-design: $(METAL_DESIGNS)

# PLAN
# The wiring that each changed net keeps and loses, read from the routed 1.4
# DEF before any routing.
$(METAL_TOP)/plan.txt: $(SPARE_TOP)/final.def $(METAL_CHANGES) scripts/metal_eco.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/metal_eco.py plan --def $(SPARE_TOP)/final.def --changes $(METAL_CHANGES) \
	    --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --record $(@D)/record.tsv --used $(@D)/spares_used.tsv --out $@
	grep -v -E '^(remove|new|branch)' $(@D)/record.tsv

# ECO STAGE
# A scratch session holds every unchanged net as special wiring and routes
# only the new branches and nets on Metal2 and Metal3. Their wiring is
# spliced into the 1.4 DEF with the kept wiring of the changed nets, and the
# patched DEF is read into a new database, which is checked, extracted and
# written out. Every net outside the change list, every cell and the supply
# wiring must then equal the 1.4 DEF.
METAL_SCRIPTS := flow/metal/route.tcl flow/metal/import.tcl flow/metal/finish.tcl flow/spares/places.tcl flow/top/settings.tcl $(FLOW_COMMON)
METAL_PATH_PINS := _12539_/A spare_g21_mux_a/S spare_g21_mux_a/A1 spare_g07_flop_a/D spare_g13_mux_b/S spare_g13_mux_b/A0
METAL_FLOW = FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(TOP) FLOW_SDC=$(SDC_DIR)/$(TOP).func.sdc FLOW_REPORTS=$(METAL_TOP)/reports \
    FLOW_THREADS=$(THREADS) FLOW_LANE_LEF=$(SPARE_LANE)/views/$(LANE).lef FLOW_LANE_LIB=$(SPARE_LANE)/views/$(LANE)_slow.lib

$(METAL_TOP)/metal.sum: FORCE $(METAL_TOP)/plan.txt $(SPARE_TOP)/spares.odb $(SPARE_LANE_VIEWS)
	$(call stamp,$(METAL_TOP)/plan.txt $(SPARE_TOP)/spares.odb $(SPARE_TOP)/final.def $(METAL_SCRIPTS) scripts/metal_eco.py $(SDC_DIR)/$(TOP).func.sdc $(SPARE_LANE_VIEWS),$(THREADS) $(METAL_LAYERS) $(METAL_PATH_PINS))

$(METAL_TOP)/metal.odb: $(METAL_TOP)/metal.sum
	rm -rf $(@D)/reports
	$(METAL_FLOW) FLOW_IN=$(SPARE_TOP)/spares.odb FLOW_PLAN=$(@D)/plan.txt FLOW_LAYERS=$(METAL_LAYERS) FLOW_OUT=$(@D)/scratch.def \
	    $(call layout,flow/metal/route.tcl,$(@D)/route.log)
	grep '^metal eco' $(@D)/route.log
	$(PYTHON_EXE) scripts/metal_eco.py splice --def $(SPARE_TOP)/final.def --changes $(METAL_CHANGES) \
	    --tech-lef $(TECH_LEF) --record $(@D)/record.tsv --scratch $(@D)/scratch.def --out $(@D)/patched.def
	$(METAL_FLOW) FLOW_DEF=$(@D)/patched.def FLOW_OUT=$(@D)/patched.odb $(call layout,flow/metal/import.tcl,$(@D)/import.log)
	$(METAL_FLOW) FLOW_IN=$(@D)/patched.odb FLOW_OUT=$@.new FLOW_PATH_PINS="$(METAL_PATH_PINS)" FLOW_RECORD=$(@D)/record.tsv \
	    $(call layout,flow/metal/finish.tcl,$(@D)/finish.log)
	grep -E '^(metal eco|after the)' $(@D)/finish.log
	$(PYTHON_EXE) scripts/metal_eco.py compare --before $(SPARE_TOP)/final.def --after $(@D)/final.def --changes $(METAL_CHANGES) \
	    > $(@D)/compare.txt || { cat $(@D)/compare.txt; exit 1; }
	tail -1 $(@D)/compare.txt
	rm -f $(@D)/patched.odb
	mv $@.new $@

.PHONY: metal-top
metal-top: $(METAL_TOP)/metal.odb

# CASES OF THE STAGE'S CHECKS
# Each change list in tests/cases/metal_eco/ must stop the plan with the
# message that its first line expects, and a copy of the 1.5 DEF with one
# wire of a net outside the change list moved must fail the compare.
METAL_CASES_DIR := $(METAL_DIR)/cases

.PHONY: metal-eco-cases
metal-eco-cases: $(METAL_TOP)/metal.odb
	@mkdir -p $(METAL_CASES_DIR)
	@for case in tests/cases/metal_eco/*.tsv; do \
	    name=$$(basename $$case .tsv); expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    test -n "$$expect" || { echo "FAIL: $$case has no expected message"; exit 1; }; \
	    if $(PYTHON_EXE) scripts/metal_eco.py plan --def $(SPARE_TOP)/final.def --changes $$case --tech-lef $(TECH_LEF) \
	        --cell-lef $(CELL_LEF) --record $(METAL_CASES_DIR)/$$name.record --used $(METAL_CASES_DIR)/$$name.used \
	        --out $(METAL_CASES_DIR)/$$name.plan > $(METAL_CASES_DIR)/$$name.log 2>&1; then \
	        echo "FAIL: $$case passed the plan"; exit 1; fi; \
	    grep -F "$$expect" $(METAL_CASES_DIR)/$$name.log || { echo "FAIL: $$case did not fail with '$$expect'"; cat $(METAL_CASES_DIR)/$$name.log; exit 1; }; \
	done
	@$(PYTHON_EXE) tests/cases/metal_eco/move_wire.py $(METAL_TOP)/final.def $(METAL_CASES_DIR)/moved.def $(METAL_CHANGES)
	@if $(PYTHON_EXE) scripts/metal_eco.py compare --before $(SPARE_TOP)/final.def --after $(METAL_CASES_DIR)/moved.def \
	    --changes $(METAL_CHANGES) > $(METAL_CASES_DIR)/moved.log 2>&1; then echo "FAIL: the moved wire passed the compare"; exit 1; fi
	@grep -m1 'changed outside the change list' $(METAL_CASES_DIR)/moved.log

# NEW PATHS
# The paths through the changed pins, each corner in a session of its own
# with that corner's lane view and parasitics.
.PHONY: metal-paths
metal-paths: $(METAL_TOP)/metal.odb
	@for corner in slow fast; do \
	    $(METAL_FLOW) FLOW_IN=$(METAL_TOP)/metal.odb FLOW_CORNER=$$corner FLOW_LANE_LIB=$(SPARE_LANE)/views/$(LANE)_$$corner.lib \
	        FLOW_PATH_PINS="$(METAL_PATH_PINS)" $(call layout,flow/metal/paths.tcl,$(METAL_TOP)/paths_$$corner.txt) || exit 1; \
	    grep -E '^corner' $(METAL_TOP)/paths_$$corner.txt; \
	done
