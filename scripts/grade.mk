# RELEASE 2.0 SPEED GRADE
# The grade is laid out afresh from the 1.5 RTL with the grade's own patch,
# against its own constraints, on the 1.5 outlines, pins and floorplans. Each
# level's routed database then takes spare cells and decaps as at 1.4, and
# every view, check, package and sign-off reads those results.
GRADE_NAME := $(or $(GRADE),g140)
GRADE_DIR := $(BUILD)/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCH ?= eco/$(GRADE_NAME).patch
GRADE_SDC := constraints/$(GRADE_NAME)
GRADE_PATCHES = $(REPAIR_PATCHES) $(GRADE_PATCH)

$(GRADE_DIR)/src.sum: FORCE
	$(call stamp,$(GRADE_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(GRADE_SRC)/applied: $(GRADE_DIR)/src.sum
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r --parents $(ECO_COPIED) $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: grade-source
grade-source: $(GRADE_SRC)/applied

# THE 115 MHZ PRODUCT BESIDE THE GRADE
# The 115 MHz product is built in its own folder from the same commit, its
# lane's GDS must carry the checksum of runs release-1.4 and release-1.5, its
# views are the base of the pin compare, and its 1.2 netlists are the
# reset-domain listing's bad input.
BASE_BUILD := build
RELEASE_15_GDS := $(BASE_BUILD)/spares/$(LANE)/final.gds=6bd564b6a64ce080b7e4a4324fcbbf43216815c3bb7d351e33cb331391119541

.PHONY: base-release base-release-cases
# $(call checksums,file=sha256 ...)
checksums = failed=0; for pair in $(1); do \
	    file=$${pair%%=*}; expected=$${pair\#*=}; found=$$(sha256sum < $$file | cut -c1-64); \
	    if [ "$$found" = "$$expected" ]; then echo "PASS base-release: $$file has the sha256 of release 1.5, $$found"; \
	    else echo "FAIL base-release: sha256 of $$file $${found:-missing}, of release 1.5 $$expected"; failed=1; fi; \
	done; test $$failed = 0

base-release:
	$(MAKE) GRADE= BUILD=$(BASE_BUILD) gds top-gds handoff top-handoff $(BASE_BUILD)/$(LANE)/finish.odb $(BASE_BUILD)/$(TOP)/finish.odb
	@$(call checksums,$(RELEASE_15_GDS))

# The grade's GDS in place of 1.5's must fail.
base-release-cases:
	@if $(call checksums,$(LANE_FINAL).gds=$(lastword $(subst =, ,$(firstword $(RELEASE_15_GDS))))); then \
	    echo "FAIL: the grade's lane GDS passed as release 1.5's"; exit 1; fi

# RELEASE SOURCES
# The simulations of a release read its patched copy of the RTL: the ECO's
# for release 1.5, the grade's for a grade.
ifneq ($(GRADE),)
RELEASE_SRC := $(GRADE_SRC)
else
RELEASE_SRC := $(REPAIR_SRC)
endif
RELEASE_LANE_SOURCES = $(addprefix $(RELEASE_SRC)/,$(LANE_SOURCES))
RELEASE_TOP_SOURCES = $(addprefix $(RELEASE_SRC)/,$(TOP_SOURCES))

# The RTL that each product ships: the reset, metal and repair patches, and
# for the grade its own patch as well.
ifneq ($(GRADE),)
SHIPPED_SRC := $(GRADE_SRC)
else
SHIPPED_SRC := $(REPAIR_SRC)
endif

ifneq ($(GRADE),)

SDC_DIR := $(GRADE_SDC)

# RELEASE 2.0 RTL
# The repairs' cases must fail on the grade's RTL of release 2.0, which is
# the 1.5 RTL with the grade's patch as it stood before the repairs.
GRADE_20_COMMIT := eb6943e
GRADE_20_SRC := $(BUILD)/grade_2_0/src

$(GRADE_20_SRC)/applied: $(METAL_SRC)/applied
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(METAL_SRC)/rtl $(@D)/
	git show $(GRADE_20_COMMIT):$(GRADE_PATCH) | patch -s -p1 -d $(@D)
	touch $@

REPAIR_BASE_SRC := $(GRADE_20_SRC)

# LAYOUT RESULTS
# Spare cells and decaps go into the finished databases of the grade's own
# stages, and the top's stages read the lane's views before the insertion.
SPARE_LANE_FROM := $(BUILD)/$(LANE)/finish.odb
SPARE_TOP_FROM := $(BUILD)/$(TOP)/finish.odb
# The grade's clean places fall so that groups spread over 30 um cover the
# lane only with 35 groups (2.76% of its cells). Over 40 um, 31 groups
# (2.45%) cover it, near the 2.40% of release 1.4.
SPARE_PLAN_OPTIONS_$(LANE) := --spread 40

SPARES_BEFORE_DIR := $(BUILD)
SPARES_BEFORE_DEF := finish.def
$(BUILD)/$(LANE)/finish.def: $(BUILD)/$(LANE)/finish.odb ;
$(BUILD)/$(TOP)/finish.def: $(BUILD)/$(TOP)/finish.odb ;
TOP_DB := $(SPARE_TOP)/spares.odb
TOP_FINAL := $(SPARE_TOP)/final
TOP_HANDOFF := $(SPARE_TOP)/views
ECO_TOP_NETLIST := $(TOP_FINAL).v
TOP_FILL_HELD :=
TOP_FILL_INPUTS :=
TOP_FILL_AFTER :=

# EQUIVALENCE
# The final netlists against the grade's RTL, through the grade's own
# synthesis and its hints.
EQUIV_SYNTH_ROOT := $(BUILD)
EQUIV_FINAL_DIR_$(TOP) :=
EQUIV_SYNTH_DIR_$(TOP) :=
EQUIV_SOURCES_$(LANE) = $(abspath $(call level_sources,$(LANE_SOURCES)))
EQUIV_SOURCES_$(TOP) = $(abspath $(call level_sources,$(TOP_SOURCES)))

# DESIGN DESCRIPTIONS
# Sign-off reads the grade's RTL, specification and constraints, and the
# locked testbench, which runs at the period of the first clock.
GRADE_DESIGNS := $(GRADE_DIR)/designs/$(LANE).json $(GRADE_DIR)/designs/$(TOP).json
GRADE_PERIODS := core_clk=7.142 ctl_clk=14.284

# The bench's lane-phase runs clock a lane at 3.5 core periods, and half of
# that at 7.142 ns (12.4985 ns) is no whole picosecond. At 1 ps the lane
# drifts against core_clk through a seek sweep, so the bench runs at 10 fs.
GRADE_BENCH_TIMESCALE := 1ns/10fs

$(GRADE_DIR)/designs/%.json: designs/%.json scripts/grade_design.py $(GRADE_SRC)/applied
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/grade_design.py $< $@ --source $(GRADE_SRC) --sdc $(GRADE_SDC) \
	    --bench-timescale $(GRADE_BENCH_TIMESCALE) $(GRADE_PERIODS)

.PHONY: grade-design
grade-design: $(GRADE_DESIGNS)

# SIGN-OFF
SIGNOFF_LANE := $(LANE)_$(GRADE)
SIGNOFF_TOP := $(TOP)_$(GRADE)
SIGNOFF_INPUTS = $(GRADE_DESIGNS) $(BUILD)/$(LANE)/synth.v $(BUILD)/$(TOP)/synth.v
SIGNOFF_LANE_INPUTS = $(GRADE_DESIGNS) $(BUILD)/$(LANE)/synth.v
SIGNOFF_TOP_INPUTS = $(GRADE_DESIGNS) $(BUILD)/$(TOP)/synth.v
# SIMULATIONS AND CHECKS
# The locked testbench runs at the grade's period, the release 1.5 cases and
# the mutant 96 bench on the grade's RTL and netlists, and each Gray bit is
# held to 0.8 of the grade's core period.
BENCH_PERIOD := +period_ns=7.142

METAL_CASE_SRC := $(GRADE_SRC)
METAL_TOP_NETLIST := $(TOP_FINAL).v
METAL_LANE_NETLIST := $(LANE_FINAL).v
MUTANT96_RTL := $(GRADE_SRC)/rtl
GRAY_BIT_LIMITS := core_clk 5.714 lane*_clk 24.4
SPARE_CLOCK_DOC := doc/units/spare_clocks_$(GRADE).rst
PIN_COMPARE_LANE := $(LANE_HANDOFF)/$(LANE).lef
PIN_COMPARE_TOP := $(TOP_HANDOFF)/$(TOP).lef
RDC_BASE_BUILD := $(BASE_BUILD)
PIN_COMPARE_BASE_LANE := $(BASE_BUILD)/spares/$(LANE)/views/$(LANE).lef
PIN_COMPARE_BASE_TOP := $(BASE_BUILD)/spares/$(TOP)/views/$(TOP).lef
VERSION := 2.3

# HAND-OFF PACKAGE
# The grade's own files: its constraints, its spare list, its base-layer
# digest and the pin compare against 1.5.
PACKAGE_SDC_NOTE := constraints of the 140 MHz grade
PACKAGE_CHECKS := scan-list spare-check base-layers-digest pin-compare
TOP_PACKAGE_FILES = \
	--file $(TOP).gds $(TOP_FINAL).gds "GDS streamed from the spare insertion's DEF, the lane's GDS merged in" \
	$(call package_views,$(TOP),$(TOP_HANDOFF),spare insertion) \
	--file $(TOP).v $(TOP_FINAL).v 'netlist of the spare insertion' \
	$(call package_sdc,$(TOP).func.sdc $(TOP).shift.sdc $(TOP).func.flat.sdc $(TOP).shift.flat.sdc) \
	--file $(TOP).scan_chains.txt $(SCAN_LIST_DIR)/$(TOP).txt 'scan chains traced in the final netlists of both levels' \
	--file $(TOP).spares.tsv $(SPARE_CHECK_DIR)/$(TOP)_spares.tsv 'spare cells listed by the spare check' \
	--file $(TOP).base_layers.txt $(BASE_REPORTS)/$(TOP).digest 'digest of the base layers of the GDS' \
	--file $(TOP).pin_compare.txt $(BUILD)/pin_compare/$(TOP).txt 'pins against the release 1.5 LEF' \
	--file $(LANE).pin_compare.txt $(BUILD)/pin_compare/$(LANE).txt 'lane pins against the release 1.5 LEF'

# The integration notes' pin table is that of release 1.5, whose pins the
# grade keeps (pin-compare); its budget column holds 1.5's bounds.
SIGNOFF_CHECKS := base-release checks sims unit-tests equivalence-final mutant-proofs power fill-timing density-report \
    rdc-points spare-check pin-compare path-classes spare-clocks grade-units grade-units-1.5 grade-units-115 grade-rtl-proof metal-units metal-directed \
    mutant96-test mutant96-proof dwell-figure dwell-spacing repair-cases repair-cases-netlist \
    sampling-cases sampling-cases-netlist choice-cases choice-cases-netlist
SIGNOFF_CASES := scan-list-cases package-cases pin-table-cases handover-trace \
    fill-cases fill-timing-cases density-report-cases power-cases rdc-points-cases spare-check-cases \
    sim-reset-spare-cases pin-compare-cases path-classes-cases base-release-cases grade-rtl-proof-cases grade-units-cases mutant96-cases mutant96-proof-cases dwell-figure-cases dwell-spacing-cases \
    unit-bench-cases repair-cases-before repair-cases-broken sampling-cases-before choice-cases-before
# PIN PLACES
# The top's pin places of release 1.5, written from its LEF for the grade's
# floorplan and committed with their generator.
.PHONY: pin-places
pin-places: $(PIN_COMPARE_BASE_TOP)
	$(PYTHON_EXE) scripts/pin_places.py $< --out flow/$(GRADE)/$(TOP).pins.tcl
endif
