# RELEASE 1.3 ECO
# The 1.2 sources stay as they are. The patch in eco/ is applied to a copy of
# the RTL, constraints and specification, from which the ECO's reference
# netlists and simulations are built.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/rdc.patch
ECO_COPIED := rtl constraints doc/plan.rst doc/interface.rst

$(ECO_DIR)/src.sum: FORCE
	$(call stamp,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f | sort),)

$(ECO_SRC)/applied: $(ECO_DIR)/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

ECO_LANE_SOURCES = $(addprefix $(ECO_SRC)/,$(LANE_SOURCES))
ECO_TOP_SOURCES = $(addprefix $(ECO_SRC)/,$(TOP_SOURCES))

# The patch leaves the clock multiplexer alone, and synthesis reads its
# stand-in in place of the file at its 1.2 path.
eco_synthesis_sources = $(patsubst $(ECO_SRC)/$(CLOCK_MUX_RTL),$(CLOCK_MUX_RTL),$(1))

# REFERENCE NETLISTS
# Each level's patched RTL synthesized as at 1.2. They are the sign-off's
# reference for the ECO's final netlists, never laid out.
ECO_LANE := $(ECO_DIR)/$(LANE)
ECO_TOP := $(ECO_DIR)/$(TOP)
ECO_TOP_LANE_DIR ?= $(ECO_LANE)/views
ECO_TOP_LANE_VIEWS := $(ECO_TOP_LANE_DIR)/$(LANE).lef $(foreach corner,slow typ fast,$(ECO_TOP_LANE_DIR)/$(LANE)_$(corner).lib)

$(ECO_LANE)/synth.sum: FORCE $(ECO_SRC)/applied
	$(call stamp,$(ECO_LANE_SOURCES) $(ECO_SRC)/constraints/$(LANE).func.sdc $(SYNTH_SCRIPTS),$(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(ECO_LANE)/synth.v: $(ECO_LANE)/synth.sum
	$(call synthesize,$(LANE),$(call eco_synthesis_sources,$(ECO_LANE_SOURCES)),$(SLOW_LIBERTY),$(ECO_SRC)/constraints/$(LANE).func.sdc,$@,$(@D)/synth)

$(ECO_TOP)/synth.sum: FORCE $(ECO_SRC)/applied $(ECO_TOP_LANE_VIEWS)
	$(call stamp,$(ECO_TOP_SOURCES) $(ECO_SRC)/constraints/$(TOP).func.sdc $(SYNTH_SCRIPTS) $(ECO_TOP_LANE_VIEWS),$(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.sum
	$(call synthesize,$(TOP),$(call eco_synthesis_sources,$(ECO_TOP_SOURCES)),$(SLOW_LIBERTY) $(ECO_TOP_LANE_DIR)/$(LANE)_slow.lib,$(ECO_SRC)/constraints/$(TOP).func.sdc,$@,$(@D)/synth)

.PHONY: eco-synth
eco-synth: $(ECO_LANE)/synth.v $(ECO_TOP)/synth.v

# ECO STAGES
# Each level's ECO runs on its routed 1.2 database (the finish stage's, fill
# cells in), and the top's on the lane's new views.
ECO_LAYOUT_SCRIPTS := flow/eco/edit.tcl $(FLOW_COMMON)

$(ECO_LANE)/eco.sum: FORCE $(BUILD)/$(LANE)/finish.odb $(ECO_SRC)/applied
	$(call stamp,$(BUILD)/$(LANE)/finish.odb flow/eco/lane.tcl flow/lane/settings.tcl $(ECO_LAYOUT_SCRIPTS) $(ECO_SRC)/constraints/$(LANE).func.sdc,$(THREADS))

$(ECO_LANE)/eco.odb: $(ECO_LANE)/eco.sum
	FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(LANE) FLOW_IN=$(BUILD)/$(LANE)/finish.odb FLOW_SDC=$(ECO_SRC)/constraints/$(LANE).func.sdc \
	FLOW_OUT=$@ FLOW_REPORTS=$(@D)/reports FLOW_THREADS=$(THREADS) $(call layout,flow/eco/lane.tcl,$(@D)/eco.log)

ECO_LANE_VIEWS := $(ECO_LANE)/views/$(LANE).lef $(foreach corner,slow typ fast,$(ECO_LANE)/views/$(LANE)_$(corner).lib)

$(ECO_TOP)/eco.sum: FORCE $(BUILD)/$(TOP)/finish.odb $(ECO_SRC)/applied $(ECO_LANE_VIEWS)
	$(call stamp,$(BUILD)/$(TOP)/finish.odb flow/eco/top.tcl flow/top/settings.tcl $(ECO_LAYOUT_SCRIPTS) $(ECO_SRC)/constraints/$(TOP).func.sdc $(ECO_LANE_VIEWS),$(THREADS))

$(ECO_TOP)/eco.odb: $(ECO_TOP)/eco.sum
	FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(TOP) FLOW_IN=$(BUILD)/$(TOP)/finish.odb FLOW_SDC=$(ECO_SRC)/constraints/$(TOP).func.sdc \
	FLOW_OUT=$@ FLOW_REPORTS=$(@D)/reports FLOW_THREADS=$(THREADS) \
	FLOW_LANE_LEF=$(ECO_LANE)/views/$(LANE).lef FLOW_LANE_LIB=$(ECO_LANE)/views/$(LANE)_slow.lib \
	$(call layout,flow/eco/top.tcl,$(@D)/eco.log)

.PHONY: eco-lane eco-top
eco-lane: $(ECO_LANE)/eco.odb
eco-top: $(ECO_TOP)/eco.odb

# DESIGN DESCRIPTIONS
# The sign-off of the ECO reads the patched RTL, specification and
# constraints, and the 1.2 testbench.
ECO_DESIGNS := $(ECO_DIR)/designs/$(LANE).json $(ECO_DIR)/designs/$(TOP).json

$(ECO_DIR)/designs/%.json: designs/%.json scripts/eco_design.py $(ECO_SRC)/applied
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/eco_design.py $< $@ $(ECO_SRC)

.PHONY: eco-design
eco-design: $(ECO_DESIGNS)

# ECO DIFFERENCES
# The cells and nets that each level's ECO changed against its routed 1.2
# database, listed for the record (fill cells left out, as the sign-off's
# frozen check counts them). A DEF without a NETS section must fail.
.PHONY: eco-diff eco-diff-cases
eco-diff: $(ECO_LANE)/final.def $(ECO_TOP)/final.def
	@mkdir -p $(ECO_DIR)/diff
	@for level in $(LANE) $(TOP); do \
	    $(PYTHON_EXE) scripts/eco_diff.py $(BUILD)/$$level/finish.def $(ECO_DIR)/$$level/final.def \
	        > $(ECO_DIR)/diff/$$level.txt || { cat $(ECO_DIR)/diff/$$level.txt; exit 1; }; \
	    echo "$$level: $$(tail -1 $(ECO_DIR)/diff/$$level.txt)"; \
	done

eco-diff-cases: $(ECO_LANE)/final.def
	@if $(PYTHON_EXE) scripts/eco_diff.py $(ECO_LANE)/final.def tests/cases/eco_diff/no_nets.def > $(ECO_DIR)/diff_case.log 2>&1; then \
	    echo "tests/cases/eco_diff/no_nets.def: the listing passed a bad input"; exit 1; fi
	@grep -m1 '^FAIL eco-diff: no NETS section' $(ECO_DIR)/diff_case.log
