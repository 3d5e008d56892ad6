include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place route finish gds views handoff signoff-lane top-synth abstract ci-flow check-floorplan \
        check-floorplan-cases equivalence FORCE

BUILD := build

# SPEED GRADE
# Without GRADE, make builds release 1.5 at 115 MHz. GRADE=g140 builds the
# 140 MHz grade of release 2.0 in a folder of its own, from the 1.5 RTL with
# the grade's patch and the grade's constraints (scripts/grade.mk).
GRADE ?=
ifneq ($(GRADE),)
BUILD := build/$(GRADE)
LEVEL_SOURCE_ROOT := $(BUILD)/grade/src/
LEVEL_SOURCE_READY := $(BUILD)/grade/src/applied
LEVEL_SDC_DIR := constraints/$(GRADE)
LEVEL_FLOW_INPUTS := $(sort $(wildcard flow/$(GRADE)/*.tcl))
export FLOW_GRADE := $(GRADE)
else
unexport FLOW_GRADE
endif
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
         RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
         RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
liberty = $(PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_$(2).lib)
SLOW_LIBERTY := $(call liberty,slow_1p08V_125C,slow_1p08V_125C)

all: place

# CONTENT STAMPS
# A stage runs again only when the content of one of its inputs changes: its
# stamp lists their hashes and is rewritten only when that list changes.
# $(call stamp,files,settings)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# LEVELS
LANE := reacq_lane
TOP := reacq_top
LANE_SOURCES ?= rtl/$(LANE).sv $(wildcard rtl/lane/*.sv) $(wildcard rtl/common/*.sv)
TOP_SOURCES ?= rtl/$(TOP).sv $(wildcard rtl/top/*.sv) $(wildcard rtl/common/*.sv)
LANE_ABSTRACT := $(BUILD)/$(LANE)/abstract
LANE_VIEWS := $(LANE_ABSTRACT)/$(LANE).lef $(foreach corner,slow typ fast,$(LANE_ABSTRACT)/$(LANE)_$(corner).lib)
# The top is built on the routed lane's views. CI's early check of the top's
# netlist may take the placed lane's trial abstract instead.
TOP_LANE_DIR ?= $(BUILD)/$(LANE)/views
TOP_LANE_VIEWS := $(TOP_LANE_DIR)/$(LANE).lef $(foreach corner,slow typ fast,$(TOP_LANE_DIR)/$(LANE)_$(corner).lib)

# SYNTHESIS
# A grade synthesizes its own copy of the sources (LEVEL_SOURCE_ROOT) against
# its own constraints (LEVEL_SDC_DIR). The clock multiplexer's stand-in is
# read from its committed path.
LEVEL_SOURCE_ROOT ?=
LEVEL_SOURCE_READY ?=
LEVEL_SDC_DIR ?= constraints
level_sources = $(patsubst $(LEVEL_SOURCE_ROOT)$(CLOCK_MUX_RTL),$(CLOCK_MUX_RTL),$(addprefix $(LEVEL_SOURCE_ROOT),$(1)))

$(BUILD)/$(LANE)/synth.sum: FORCE $(LEVEL_SOURCE_READY)
	$(call stamp,$(call level_sources,$(LANE_SOURCES)) $(LEVEL_SDC_DIR)/$(LANE).func.sdc $(SYNTH_SCRIPTS),$(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(BUILD)/$(LANE)/synth.v: $(BUILD)/$(LANE)/synth.sum
	$(call synthesize,$(LANE),$(call level_sources,$(LANE_SOURCES)),$(SLOW_LIBERTY),$(LEVEL_SDC_DIR)/$(LANE).func.sdc,$@,$(@D)/synth)

$(BUILD)/$(TOP)/synth.sum: FORCE $(TOP_LANE_VIEWS) $(LEVEL_SOURCE_READY)
	$(call stamp,$(call level_sources,$(TOP_SOURCES)) $(LEVEL_SDC_DIR)/$(TOP).func.sdc $(SYNTH_SCRIPTS) $(TOP_LANE_VIEWS),$(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(BUILD)/$(TOP)/synth.v: $(BUILD)/$(TOP)/synth.sum
	$(call synthesize,$(TOP),$(call level_sources,$(TOP_SOURCES)),$(SLOW_LIBERTY) $(TOP_LANE_DIR)/$(LANE)_slow.lib,$(LEVEL_SDC_DIR)/$(TOP).func.sdc,$@,$(@D)/synth)

# RELEASE 1.3
# The release is each level's routed 1.2 database after the reset ECO. The
# 1.2 stages below build those databases as they were, and every view, check,
# package and sign-off after them reads the ECO's results: the final DEF,
# netlist, parasitics, GDS and views of each level, and the patched
# constraints. The top's own 1.2 stages keep the 1.2 lane views.
include scripts/eco.mk
SDC_DIR := $(ECO_SRC)/constraints

# RELEASE 1.4
# The release is each level's 1.3 database with spare cells and decaps in
# clean fill places (scripts/spares.mk). Every view, check, package and
# sign-off reads the results of that insertion. The 1.3 results stay
# buildable beside them.
SPARES_DIR := $(BUILD)/spares
SPARE_LANE := $(SPARES_DIR)/$(LANE)
SPARE_TOP := $(SPARES_DIR)/$(TOP)
LANE_DB := $(SPARE_LANE)/spares.odb
TOP_DB := $(SPARE_TOP)/spares.odb
LANE_FINAL := $(SPARE_LANE)/final
TOP_FINAL := $(SPARE_TOP)/final
LANE_HANDOFF := $(SPARE_LANE)/views
TOP_HANDOFF := $(SPARE_TOP)/views
FINAL_LANE_DIR := $(LANE_HANDOFF)
FINAL_LANE_VIEWS := $(FINAL_LANE_DIR)/$(LANE).lef $(foreach corner,slow typ fast,$(FINAL_LANE_DIR)/$(LANE)_$(corner).lib)
FINAL_ROOT := $(SPARES_DIR)
EQUIV_FINAL_ROOT := $(FINAL_ROOT)
ECO_LANE_NETLIST := $(LANE_FINAL).v

# RELEASE 1.5
# The release is the 1.4 top after a metal-only change that connects cells
# already placed (scripts/metal.mk), with the lane's 1.4 results. The
# change's own targets stay in the tree for the record, and its patch is
# applied to every later copy of the sources.
METAL_DIR := $(BUILD)/metal
METAL_TOP := $(METAL_DIR)/$(TOP)
METAL_SRC := $(METAL_DIR)/src
METAL_TOP_SOURCES = $(addprefix $(METAL_SRC)/,$(TOP_SOURCES))

# RELEASE 2.1
include scripts/repair.mk

# RELEASE 2.0
include scripts/grade.mk

# LAYOUT STAGES
# Every stage script of a level is run alike, from flow/<folder>/<stage>.tcl,
# with its inputs in FLOW_* variables, and reads the database of the level's
# previous stage that has a script. The top also reads the lane's views.
FLOW_COMMON := $(wildcard flow/common/*.tcl)
STAGES := floorplan place cts grt route eco finish
level_stages = $(foreach stage,$(STAGES),$(if $(wildcard flow/$(1)/$(stage).tcl),$(stage)))
position = $(words $(call upto,$(1),$(2)))
upto = $(if $(filter $(1),$(firstword $(2))),$(1),$(firstword $(2)) $(call upto,$(1),$(wordlist 2,$(words $(2)),$(2))))

# A level's stages run in $(BUILD)/<level> against LEVEL_SDC_DIR, unless the
# call names another build folder and constraints folder.
# $(call stage_rules,level,folder,stage,input,extra inputs,extra variables[,build folder,constraints folder])
define stage_rules
$(or $(7),$(BUILD)/$(1))/$(3).sum: FORCE $(4) $(5)
	$$(call stamp,$(4) flow/$(2)/$(3).tcl $(wildcard flow/$(2)/settings.tcl) $(FLOW_COMMON) $(or $(8),$(LEVEL_SDC_DIR))/$(1).func.sdc $(5) $(LEVEL_FLOW_INPUTS),$(THREADS))

$(or $(7),$(BUILD)/$(1))/$(3).odb: $(or $(7),$(BUILD)/$(1))/$(3).sum
	FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(1) $(if $(filter %.v,$(4)),FLOW_NETLIST,FLOW_IN)=$(4) FLOW_SDC=$(or $(8),$(LEVEL_SDC_DIR))/$(1).func.sdc \
	FLOW_OUT=$$@ FLOW_REPORTS=$(or $(7),$(BUILD)/$(1))/reports FLOW_THREADS=$(THREADS) $(6) \
	$$(call layout,flow/$(2)/$(3).tcl,$(or $(7),$(BUILD)/$(1))/$(3).log)

endef

# $(call level_rules,level,folder,extra inputs,extra variables[,build folder,constraints folder])
define level_rules
$(foreach stage,$(call level_stages,$(2)),$(call stage_rules,$(1),$(2),$(stage),$(if $(filter floorplan,$(stage)),$(or $(5),$(BUILD)/$(1))/synth.v,$(or $(5),$(BUILD)/$(1))/$(word $(call position,$(stage),$(call level_stages,$(2))),x $(call level_stages,$(2))).odb),$(3),$(4),$(5),$(6)))
endef

$(eval $(call level_rules,$(LANE),lane))
$(eval $(call level_rules,$(TOP),top,$(TOP_LANE_VIEWS) $(TOP_LAYOUT_HOOKS),FLOW_LANE_LEF=$(TOP_LANE_DIR)/$(LANE).lef FLOW_LANE_LIB=$(TOP_LANE_DIR)/$(LANE)_slow.lib FLOW_HOOKS=$(TOP_LAYOUT_HOOKS)))
ifeq ($(GRADE),)
$(eval $(call level_rules,$(TOP),top,$(REPAIR_LANE_VIEWS) $(REPAIR_FLOW_INPUTS) $(TOP_LAYOUT_HOOKS),$(REPAIR_FLOW_VARIABLES) FLOW_HOOKS=$(TOP_LAYOUT_HOOKS),$(REPAIR_TOP),$(SDC_DIR)))
endif

synth: $(BUILD)/$(LANE)/synth.v
floorplan: $(BUILD)/$(LANE)/floorplan.odb
place: $(BUILD)/$(LANE)/place.odb
route: $(BUILD)/$(LANE)/route.odb
finish: $(BUILD)/$(LANE)/finish.odb
top-synth: $(BUILD)/$(TOP)/synth.v
top-%: $(BUILD)/$(TOP)/%.odb ;

# LANE ABSTRACT
# A trial of the placed lane for the top: one LEF with the TopMetal1 corridor
# open, and one Liberty view for each corner, each written in a session of
# its own from constraints without port drivers.
$(BUILD)/$(LANE)/abstract.sum: FORCE $(BUILD)/$(LANE)/place.odb
	$(call stamp,$(BUILD)/$(LANE)/place.odb flow/lane/abstract.tcl flow/lane/settings.tcl $(FLOW_COMMON) $(LEVEL_SDC_DIR)/$(LANE).func.sdc,)

$(LANE_ABSTRACT)/$(LANE).lef: $(BUILD)/$(LANE)/abstract.sum
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(LEVEL_SDC_DIR)/$(LANE).func.sdc > $(@D)/views.sdc
	for corner in slow typ fast; do \
	    FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(LANE) FLOW_IN=$(BUILD)/$(LANE)/place.odb FLOW_SDC=$(@D)/views.sdc \
	    FLOW_OUT=$(@D) FLOW_CORNER=$$corner FLOW_REPORTS=$(BUILD)/$(LANE)/reports FLOW_THREADS=$(THREADS) \
	    $(call layout,flow/lane/abstract.tcl,$(@D)/$$corner.log) || exit 1; \
	done

$(filter %.lib,$(LANE_VIEWS)): $(LANE_ABSTRACT)/$(LANE).lef
abstract: $(LANE_VIEWS)

# LANE LAYOUT
# The ECO writes the final DEF, netlist and SPEF beside its database. The GDS
# is streamed from the DEF with the kit's cell layouts.
LANE_SRAMS := $(foreach sram,$(SRAMS),$(if $(wildcard $(SRAM_DIR)/gds/$(sram).gds),$(sram)))
$(LANE_FINAL).def $(LANE_FINAL).v $(LANE_FINAL).spef: $(LANE_DB) ;

# The GDS is streamed again only when the DEF or the stream script changes in
# content, so that a sign-off report stays tied to the same GDS file. Metal
# fill is added to it in a step of its own (scripts/fill.mk).
$(LANE_FINAL).gds.sum: FORCE $(LANE_FINAL).def
	$(call stamp,$(LANE_FINAL).def flow/common/stream.py,)

$(LANE_FINAL)_unfilled.gds: $(LANE_FINAL).gds.sum
	klayout -zz -r flow/common/stream.py -rd def_file=$(LANE_FINAL).def -rd top=$(LANE) \
	    -rd lef_list='$(TECH_LEF) $(CELL_LEF) $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)' \
	    -rd gds='$(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/gds/$(sram).gds)' \
	    -rd out=$@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }

gds: $(LANE_FINAL).gds

# LANE VIEWS
# The routed lane for the top: one LEF with the TopMetal1 corridor open, and
# one Liberty view for each corner, each written in a session of its own from
# the functional constraints without port drivers and with scan_en free, so
# that the views keep both the functional and the scan arcs. The 1.2 views
# serve the top's own 1.2 stages, and the ECO's serve the final top.
# $(call lane_views_rules,folder,database,constraints)
define lane_views_rules
$(1)/views.sum: FORCE $(2)
	$$(call stamp,$(2) $(dir $(2))final.spef flow/lane/views.tcl flow/lane/settings.tcl $(FLOW_COMMON) $(3),)

$(1)/$(LANE).lef: $(1)/views.sum
	@mkdir -p $$(@D)
	grep -v -e '^set_driving_cell' -e 'get_ports scan_en' $(3) > $$(@D)/views.sdc
	for corner in slow typ fast; do \
	    FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(LANE) FLOW_IN=$(2) FLOW_SDC=$$(@D)/views.sdc \
	    FLOW_OUT=$$(@D) FLOW_CORNER=$$$$corner FLOW_REPORTS=$$(@D)/reports FLOW_THREADS=$(THREADS) \
	    $$(call layout,flow/lane/views.tcl,$$(@D)/$$$$corner.log) || exit 1; \
	done

$(foreach corner,slow typ fast,$(1)/$(LANE)_$(corner).lib): $(1)/$(LANE).lef

endef

$(eval $(call lane_views_rules,$(TOP_LANE_DIR),$(BUILD)/$(LANE)/finish.odb,$(LEVEL_SDC_DIR)/$(LANE).func.sdc))
$(eval $(call lane_views_rules,$(LANE_HANDOFF),$(LANE_DB),$(SDC_DIR)/$(LANE).func.sdc))
$(eval $(call lane_views_rules,$(ECO_LANE)/views,$(ECO_LANE)/eco.odb,$(SDC_DIR)/$(LANE).func.sdc))
views: $(LANE_HANDOFF)/$(LANE).lef

# HAND-OFF
# Everything that the top takes of the lane, in one folder.
handoff: $(LANE_FINAL).gds $(LANE_HANDOFF)/$(LANE).lef
	for kind in gds v spef def; do cp $(LANE_FINAL).$$kind $(LANE_HANDOFF)/$(LANE).$$kind; done
	cp $(SDC_DIR)/$(LANE).func.sdc $(SDC_DIR)/$(LANE).shift.sdc $(LANE_HANDOFF)/

# LANE SIGN-OFF
# Release 1.3 is signed off by each level's ECO configuration, which keeps
# the level's locked limits and holds the layout to its routed 1.2 database.
# SIGNOFF_FLAGS takes --record after a change that moves the figures.
SIGNOFF_LANE ?= $(LANE)_spares
SIGNOFF_TOP ?= $(TOP)_repair
SIGNOFF_LANE_INPUTS ?= $(ECO_DESIGNS) $(ECO_LANE)/synth.v
SIGNOFF_TOP_INPUTS ?= $(REPAIR_DESIGNS) $(REPAIR_TOP)/synth.v
SIGNOFF_LANE_OUT ?= $(BUILD)/signoff/$(SIGNOFF_LANE)
SIGNOFF_FLAGS ?=
signoff-lane: $(LANE_FINAL).gds $(SIGNOFF_LANE_INPUTS)
	nice signoff run signoff/$(SIGNOFF_LANE).toml --out $(SIGNOFF_LANE_OUT) $(SIGNOFF_FLAGS)

# A release run of a block this size leaves out the kit's extra DRC rules, so
# the lane's GDS gets them in a run of the drc check alone.
SIGNOFF_LANE_DRC_OUT ?= $(BUILD)/signoff/$(SIGNOFF_LANE)_drc
.PHONY: signoff-lane-drc
SIGNOFF_LANE_DRC = nice signoff run signoff/$(SIGNOFF_LANE).toml --only drc --out $(SIGNOFF_LANE_DRC_OUT)
signoff-lane-drc: $(LANE_FINAL).gds $(ECO_DESIGNS)
	$(SIGNOFF_LANE_DRC)

# EQUIVALENCE
# The placed netlist, scan chains stitched and scan outputs taken off, against
# the RTL with scan_en held low.
EQUIV_DIR := $(BUILD)/$(LANE)/equivalence
$(EQUIV_DIR)/in/reference.v: $(BUILD)/$(LANE)/synth.sum
	@mkdir -p $(@D)
	$(call reference,$(LANE),$(call level_sources,$(LANE_SOURCES)),$(SLOW_LIBERTY),$@,scan_out)

$(EQUIV_DIR)/in/netlist.v: $(BUILD)/$(LANE)/place.odb
	@mkdir -p $(@D)
	FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(LANE) FLOW_IN=$< FLOW_SDC=$(LEVEL_SDC_DIR)/$(LANE).func.sdc FLOW_OUT=$@ \
	FLOW_REPORTS=$(BUILD)/$(LANE)/reports FLOW_THREADS=$(THREADS) \
	$(call layout,flow/common/netlist.tcl,$(EQUIV_DIR)/netlist.log)

$(EQUIV_DIR)/equivalence.log: $(EQUIV_DIR)/in/reference.v $(EQUIV_DIR)/in/netlist.v
	rm -rf $(EQUIV_DIR)/in/stages && cp -r $(BUILD)/$(LANE)/synth/stages $(EQUIV_DIR)/in/stages
	$(call equivalence,$(EQUIV_DIR),$(LANE),core_clk lane_clk,$(SLOW_LIBERTY))

equivalence: $(EQUIV_DIR)/equivalence.log

# Final netlists of both levels against the RTL
include tools/equivalence.mk

# Mutant survivors that no port can show, proved equal to the RTL
include tools/mutants/mutants.mk

# FLOORPLAN CHECK
FLOORPLAN_CHECK = FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(LANE) FLOW_DEF=$(BUILD)/$(LANE)/place.def \
	FLOW_SDC=$(LEVEL_SDC_DIR)/$(LANE).func.sdc FLOW_SETTINGS=flow/lane/settings.tcl openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/$(LANE)/place.odb
	$(FLOORPLAN_CHECK) > $(BUILD)/$(LANE)/reports/check_floorplan.txt 2>&1 || { cat $(BUILD)/$(LANE)/reports/check_floorplan.txt; exit 1; }
	grep -E '^(PASS|FAIL|FLOORPLAN)' $(BUILD)/$(LANE)/reports/check_floorplan.txt

# Each case changes the placed lane or its settings in one way, and the check
# must fail on the item that the case's name begins with.
check-floorplan-cases: $(BUILD)/$(LANE)/place.odb
	@for case in tests/cases/floorplan/*.tcl; do \
	    name=$$(basename $$case .tcl); report=$(BUILD)/$(LANE)/reports/case_$$name.txt; \
	    if FLOW_CASE=$$case $(FLOORPLAN_CHECK) > $$report 2>&1; then \
	        echo "$$case: the check passed a bad input"; exit 1; \
	    fi; \
	    grep -m1 "^FAIL $${name%%_*}:" $$report || { echo "$$case: no failure of $${name%%_*}"; tail -5 $$report; exit 1; }; \
	done

# CI FLOW
# The lane through placement, held in both modes to its constraints, and to
# its supplies and macro legality, then proved equal to the RTL and held to
# the floorplan targets.
ci-flow: $(BUILD)/$(LANE)/place.odb
	for mode in func shift; do \
	    FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(LANE) FLOW_IN=$(BUILD)/$(LANE)/place.odb FLOW_SDC=$(LEVEL_SDC_DIR)/$(LANE).$$mode.sdc \
	    FLOW_REPORTS=$(BUILD)/$(LANE)/reports FLOW_THREADS=$(THREADS) \
	    $(call layout,flow/common/check_stage.tcl,$(BUILD)/$(LANE)/check_$$mode.log) || exit 1; \
	    ! grep -E $(LAYOUT_UNMATCHED) $(BUILD)/$(LANE)/check_$$mode.log || exit 1; \
	done
	$(MAKE) equivalence check-floorplan

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash scripts/ci.sh

# SIMULATIONS OF OUR OWN
include tests/sims.mk

# RESET-DOMAIN CROSSING CASES OF RELEASE 1.3
include eco/bench/bench.mk
include eco/bench/lane.mk

# CHECKS OF OUR OWN
include scripts/checks.mk
include scripts/power.mk

# TOP LAYOUT AND HAND-OFF
# The top's GDS is streamed from its final DEF with the kit's cell layouts,
# and the final lane's GDS stands in each of the four lanes. The top's LEF
# and one Liberty view a corner are each written in a session of their own,
# from the functional constraints without port drivers and with scan_en free.
$(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).spef $(TOP_FINAL)_slow.spef $(TOP_FINAL)_fast.spef: $(TOP_DB) ;

$(TOP_FINAL).gds.sum: FORCE $(TOP_FINAL).def $(LANE_FINAL).gds $(FINAL_LANE_DIR)/$(LANE).lef
	$(call stamp,$(TOP_FINAL).def $(LANE_FINAL).gds $(FINAL_LANE_DIR)/$(LANE).lef flow/common/stream.py,)

$(TOP_FINAL)_unfilled.gds: $(TOP_FINAL).gds.sum
	klayout -zz -r flow/common/stream.py -rd def_file=$(TOP_FINAL).def -rd top=$(TOP) \
	    -rd lef_list='$(TECH_LEF) $(CELL_LEF) $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(abspath $(FINAL_LANE_DIR)/$(LANE).lef)' \
	    -rd gds='$(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(abspath $(LANE_FINAL).gds)' \
	    -rd out=$@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }

include scripts/fill.mk
include scripts/fill_timing.mk
include scripts/density.mk
include scripts/spares.mk
include scripts/metal.mk
include scripts/spare_check.mk
include scripts/base_layers.mk
include scripts/gds_compare.mk

$(TOP_HANDOFF)/views.sum: FORCE $(TOP_DB)
	$(call stamp,$(TOP_DB) $(TOP_FINAL).spef flow/top/views.tcl flow/top/settings.tcl $(FLOW_COMMON) $(SDC_DIR)/$(TOP).func.sdc $(FINAL_LANE_VIEWS),)

$(TOP_HANDOFF)/$(TOP).lef: $(TOP_HANDOFF)/views.sum
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e 'get_ports scan_en' $(SDC_DIR)/$(TOP).func.sdc > $(@D)/views.sdc
	for corner in slow typ fast; do \
	    FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(TOP) FLOW_IN=$(TOP_DB) FLOW_SDC=$(@D)/views.sdc \
	    FLOW_OUT=$(@D) FLOW_CORNER=$$corner FLOW_REPORTS=$(@D)/reports FLOW_THREADS=$(THREADS) \
	    FLOW_LANE_LEF=$(FINAL_LANE_DIR)/$(LANE).lef FLOW_LANE_LIB=$(FINAL_LANE_DIR)/$(LANE)_slow.lib \
	    $(call layout,flow/top/views.tcl,$(@D)/$$corner.log) || exit 1; \
	done

$(foreach corner,slow typ fast,$(TOP_HANDOFF)/$(TOP)_$(corner).lib): $(TOP_HANDOFF)/$(TOP).lef

.PHONY: top-gds top-views top-handoff signoff-top
top-gds: $(TOP_FINAL).gds
top-views: $(TOP_HANDOFF)/$(TOP).lef
top-handoff: $(TOP_FINAL).gds $(TOP_HANDOFF)/$(TOP).lef
	cp $(TOP_FINAL).gds $(TOP_FINAL).v $(TOP_FINAL).def $(TOP_FINAL)_slow.spef $(TOP_FINAL)_fast.spef $(TOP_HANDOFF)/
	cp $(SDC_DIR)/$(TOP).func.sdc $(SDC_DIR)/$(TOP).shift.sdc $(TOP_HANDOFF)/

SIGNOFF_TOP_OUT ?= $(BUILD)/signoff/$(SIGNOFF_TOP)
signoff-top: $(TOP_FINAL).gds $(SIGNOFF_TOP_INPUTS)
	nice signoff run signoff/$(SIGNOFF_TOP).toml --out $(SIGNOFF_TOP_OUT) $(SIGNOFF_FLAGS)

# The same filled GDS in the chip's context, with the kit's density rules.
# Only the global minima, which are chip rules, may be listed open in
# signoff/pending, so any window rule fails the run.
SIGNOFF_TOP_CHIP_OUT ?= $(BUILD)/signoff/$(SIGNOFF_TOP)_chip
.PHONY: signoff-top-chip
SIGNOFF_TOP_CHIP = nice signoff run signoff/$(SIGNOFF_TOP)_chip.toml --only drc --out $(SIGNOFF_TOP_CHIP_OUT)
signoff-top-chip: $(TOP_FINAL).gds
	$(SIGNOFF_TOP_CHIP)

# UNIT TESTBENCHES
include tests/units.mk

# RELEASE 1.5 CASES
include tests/metal.mk
include tests/mutant96.mk

# RELEASE 2.0 CASES
include tests/grade.mk
include tests/grade_proof.mk

# REPAIR CASES
include tests/repair.mk

# SAMPLING CASES
include tests/sampling.mk

# STOPPED CHOICE CASES
include tests/choice.mk

# THROUGHPUT CASES
include tests/dwell.mk
include tests/precision.mk
include scripts/pin_compare.mk
include scripts/path_classes.mk

# LAYOUT PICTURES
# The pictures in doc/images are made from the final GDS of each level by
# this target and committed with the README.
PYTHON_EXE ?= python3
PICTURE_TAG ?= $(if $(GRADE),_$(GRADE))
.PHONY: pictures
pictures: $(LANE_FINAL).gds $(TOP_FINAL).gds
	$(PYTHON_EXE) scripts/layout_picture.py $(LANE_FINAL).gds doc/images/reacq_lane$(PICTURE_TAG).png 700
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP_FINAL).gds doc/images/reacq_top$(PICTURE_TAG).png 300

# SIGN-OFF OF EVERY LEVEL
# Builds both levels of a product, runs the sign-off command on the lane and
# then on the top (whose levels check reads the lane's report), and the
# project's own checks and simulations. The drc-only runs (the lane's extra
# rules at a release, the top in the chip's context) run beside the level's
# whole run, each in its own folder, and print their log after it. They call
# the command itself, since the GDS is built by then and two makes must not
# renew the same stamps at once. Every part runs, and the target fails if
# any of them failed.
#
# The 115 MHz product (signoff-115) builds the lane's 1.2 database and
# applies the reset ECO and the spare insertion to it, and lays the top out
# from the repaired RTL on that lane. GRADE=g140 signoff builds the 140 MHz
# grade in build/g140. A release signs off both products: signoff runs the
# grade's and then the 115 MHz product's.
SIGNOFF_CHECKS ?= lane-release checks sims unit-tests equivalence-final mutant-proofs power fill-timing density-report \
    rdc-points spare-check spare-clocks path-classes pin-places-check metal-units metal-directed \
    eco-rdc-top eco-rdc-top-netlist eco-rdc-lane eco-rdc-lane-netlist dwell-figure dwell-spacing repair-cases repair-cases-netlist \
    sampling-cases sampling-cases-netlist choice-cases choice-cases-netlist
SIGNOFF_CASES ?= scan-list-cases package-cases pin-table-current pin-table-current-cases pin-table-cases handover-trace \
    fill-cases fill-timing-cases density-report-cases power-cases rdc-points-cases \
    spare-check-cases sim-reset-spare-cases eco-rdc-top-1.2 eco-rdc-top-cases eco-rdc-lane-1.2 \
    metal-units-1.4 metal-units-cases path-classes-cases lane-release-cases pin-places-check-cases dwell-figure-cases \
    dwell-spacing-cases unit-bench-cases repair-cases-before repair-cases-broken sampling-cases-before choice-cases-before
SIGNOFF_INPUTS ?= $(ECO_DESIGNS) $(ECO_LANE)/synth.v $(REPAIR_DESIGNS) $(REPAIR_TOP)/synth.v

define release_signoff
	+status=0; mkdir -p $(BUILD)/signoff; \
	$(if $(findstring --release,$(SIGNOFF_FLAGS)),$(SIGNOFF_LANE_DRC) > $(BUILD)/signoff/lane_drc.log 2>&1 & lane_drc=$$!;) \
	$(MAKE) signoff-lane || status=1; \
	$(if $(findstring --release,$(SIGNOFF_FLAGS)),wait $$lane_drc || status=1; cat $(BUILD)/signoff/lane_drc.log;) \
	$(SIGNOFF_TOP_CHIP) > $(BUILD)/signoff/top_chip.log 2>&1 & top_chip=$$!; \
	$(MAKE) signoff-top || status=1; \
	wait $$top_chip || status=1; cat $(BUILD)/signoff/top_chip.log; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) package || status=1; \
	$(MAKE) -k $(SIGNOFF_CASES) || status=1; \
	exit $$status
endef

.PHONY: signoff signoff-115
ifeq ($(GRADE),)
signoff:
	+status=0; $(MAKE) GRADE=g140 signoff || status=1; $(MAKE) signoff-115 || status=1; exit $$status

signoff-115: handoff top-handoff $(SIGNOFF_INPUTS)
	$(release_signoff)
else
signoff: handoff top-handoff $(SIGNOFF_INPUTS)
	$(release_signoff)
endif

# HAND-OFF PACKAGE AND DOCUMENT TABLES
include scripts/package.mk
include scripts/docs.mk
