# RELEASE 1.4 SPARE CELLS AND DECOUPLING
# Each level's routed 1.3 database takes spare cell groups and decap cells in
# clean fill places. The places are exported from the database, chosen by
# scripts/spares_plan.py, and inserted by flow/spares/insert.tcl, which routes
# only the groups' tie nets.
SPARE_PLACE_SCRIPTS := flow/spares/export.tcl flow/spares/places.tcl flow/common/setup.tcl
SPARE_PLAN := $(PYTHON_EXE) scripts/spares_plan.py --lef $(CELL_LEF) --origin 0

# $(call spare_rules,level,folder,1.3 database,extra variables,extra inputs)
define spare_rules
$(SPARES_DIR)/$(1)/places.sum: FORCE $(3) $(5)
	$$(call stamp,$(3) $(SPARE_PLACE_SCRIPTS) $(SDC_DIR)/$(1).func.sdc $(5),)

$(SPARES_DIR)/$(1)/places/runs.tsv: $(SPARES_DIR)/$(1)/places.sum
	FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(1) FLOW_IN=$(3) FLOW_SDC=$(SDC_DIR)/$(1).func.sdc \
	FLOW_OUT=$$(@D) FLOW_REPORTS=$$(@D)/reports FLOW_THREADS=$(THREADS) $(4) \
	$$(call layout,flow/spares/export.tcl,$(SPARES_DIR)/$(1)/places.log)

$(SPARES_DIR)/$(1)/spares.sum: FORCE $(SPARES_DIR)/$(1)/places/runs.tsv $(5)
	$$(call stamp,$(3) $(SPARES_DIR)/$(1)/places/runs.tsv scripts/spares_plan.py flow/spares/insert.tcl \
	    flow/spares/places.tcl flow/$(2)/settings.tcl $(FLOW_COMMON) $(SDC_DIR)/$(1).func.sdc $(5),$(THREADS) $(if $(filter $(TOP),$(1)),$(SPARE_EXEMPT_TOP))$(if $(SPARE_PLAN_OPTIONS_$(1)), $(SPARE_PLAN_OPTIONS_$(1)))$(if $(SPARE_FLOW_VARS_$(1)), $(SPARE_FLOW_VARS_$(1))))

# Where the router moves another net to reach a group, the insertion names
# the places next to the change, and the plan is made again without them.
$(SPARES_DIR)/$(1)/spares.odb: $(SPARES_DIR)/$(1)/spares.sum
	@rm -rf $$(@D)/plan && mkdir -p $$(@D)/plan && : > $$(@D)/plan/moved.tsv
	@for round in 1 2 3 4; do \
	    previous=$$$$([ $$$$round -gt 1 ] && echo "--previous $$(@D)/plan/spares.tsv"); \
	    $(SPARE_PLAN) $(SPARES_DIR)/$(1)/places $(SPARE_PLAN_OPTIONS_$(1)) $(if $(filter $(TOP),$(1)),--exempt '$(SPARE_EXEMPT_TOP)') --blocked $$(@D)/plan/moved.tsv $$$$previous --out $$(@D)/plan \
	        > $$(@D)/plan/plan_$$$$round.log 2>&1 || { tail -5 $$(@D)/plan/plan_$$$$round.log; exit 1; }; \
	    grep -v ' group [0-9]* at ' $$(@D)/plan/plan_$$$$round.log; \
	    lines=$$$$(wc -l < $$(@D)/plan/moved.tsv); \
	    if FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(1) FLOW_FOLDER=$(2) FLOW_IN=$(3) FLOW_SDC=$(SDC_DIR)/$(1).func.sdc \
	        FLOW_SPARES=$$(@D)/plan/spares.tsv FLOW_DECAPS=$$(@D)/plan/decaps.tsv FLOW_CONFLICTS=$$(@D)/plan/moved.tsv \
	        FLOW_OUT=$$@ FLOW_REPORTS=$$(@D)/reports FLOW_THREADS=$(THREADS) $(4) $(SPARE_FLOW_VARS_$(1)) \
	        $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/spares/insert.tcl > $$(@D)/spares_$$$$round.log 2>&1; then \
	        cp $$(@D)/spares_$$$$round.log $$(@D)/spares.log; \
	        grep -E '^(spares: [0-9]|spares: (no net|the router moved [0-9])|before|after)' $$(@D)/spares.log; exit 0; \
	    fi; \
	    grep -E '^(spares|ERROR)' $$(@D)/spares_$$$$round.log; \
	    [ $$$$(wc -l < $$(@D)/plan/moved.tsv) -gt $$$$lines ] || exit 1; \
	done; exit 1

endef

SPARE_LANE_VIEWS := $(SPARE_LANE)/views/$(LANE).lef $(foreach corner,slow typ fast,$(SPARE_LANE)/views/$(LANE)_$(corner).lib)

# The top's channels carry the crossing nets between the strip and the lanes,
# which the router moved by the hundred to reach groups placed there. Their
# cells (crossing-net repeaters, the core clock's pin buffers and channel
# branch, antenna diodes) are no logic that a metal-only change would alter,
# so they are left out of the reach and the groups stay in the north strip
# and the west margin.
SPARE_EXEMPT_TOP ?= ^(lane_repeater_[0-9]+|core_clk_pad[0-9]+|ANTENNA_[0-9]+|clkbuf_(3_0_0|4_0_0|4_1_0|5_0__f|leaf_0|leaf_1|leaf_2)__00355_)\Z

SPARE_LANE_FROM ?= $(ECO_LANE)/eco.odb
SPARE_TOP_FROM ?= $(ECO_TOP)/eco.odb
$(eval $(call spare_rules,$(LANE),lane,$(SPARE_LANE_FROM)))
$(eval $(call spare_rules,$(TOP),top,$(SPARE_TOP_FROM),FLOW_LANE_LEF=$(SPARE_LANE)/views/$(LANE).lef FLOW_LANE_LIB=$(SPARE_LANE)/views/$(LANE)_slow.lib,$(SPARE_LANE_VIEWS)))

.PHONY: spares-lane spares-top
spares-lane: $(SPARE_LANE)/spares.odb
spares-top: $(SPARE_TOP)/spares.odb

# RELEASE 1.3 GDS
# The 1.3 layouts stay buildable beside 1.4, for the base-layer compare.
# $(call stream_gds,DEF,top cell,extra LEF,extra GDS)
define stream_gds
	klayout -zz -r flow/common/stream.py -rd def_file=$(1) -rd top=$(2) \
	    -rd lef_list='$(TECH_LEF) $(CELL_LEF) $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(3)' \
	    -rd gds='$(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(4)' \
	    -rd out=$@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
endef

$(ECO_LANE)/final.def $(ECO_LANE)/final.v $(ECO_LANE)/final.spef: $(ECO_LANE)/eco.odb ;
$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef $(ECO_TOP)/final_slow.spef $(ECO_TOP)/final_fast.spef: $(ECO_TOP)/eco.odb ;

$(ECO_LANE)/final.gds.sum: FORCE $(ECO_LANE)/final.def
	$(call stamp,$(ECO_LANE)/final.def flow/common/stream.py,)

$(ECO_LANE)/final_unfilled.gds: $(ECO_LANE)/final.gds.sum
	$(call stream_gds,$(ECO_LANE)/final.def,$(LANE),,)

$(ECO_LANE)/final.fill.sum: FORCE $(ECO_LANE)/final_unfilled.gds
	$(call stamp,$(ECO_LANE)/final_unfilled.gds $(ECO_LANE)/final.def flow/common/fill.py $(KIT_FILL),$(LANE_FILL_LAYERS) $(LANE_FILL_KEEP_OUT))

$(ECO_LANE)/final.gds: $(ECO_LANE)/final.fill.sum
	$(call fill,$(LANE),$(ECO_LANE)/final_unfilled.gds,$(LANE_FILL_LAYERS),$(LANE_FILL_KEEP_OUT),$(ECO_LANE)/final.def,$(LANE_FILL_LEF))

$(ECO_TOP)/final.gds.sum: FORCE $(ECO_TOP)/final.def $(ECO_LANE)/final.gds $(ECO_LANE)/views/$(LANE).lef
	$(call stamp,$(ECO_TOP)/final.def $(ECO_LANE)/final.gds $(ECO_LANE)/views/$(LANE).lef flow/common/stream.py,)

$(ECO_TOP)/final_unfilled.gds: $(ECO_TOP)/final.gds.sum
	$(call stream_gds,$(ECO_TOP)/final.def,$(TOP),$(abspath $(ECO_LANE)/views/$(LANE).lef),$(abspath $(ECO_LANE)/final.gds))

$(ECO_TOP)/final.fill.sum: FORCE $(ECO_TOP)/final_unfilled.gds
	$(call stamp,$(ECO_TOP)/final_unfilled.gds $(ECO_TOP)/final.def flow/common/fill.py $(KIT_FILL),$(TOP_FILL_LAYERS) $(TOP_FILL_KEEP_OUT))

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.fill.sum
	$(call fill,$(TOP),$(ECO_TOP)/final_unfilled.gds,$(TOP_FILL_LAYERS),$(TOP_FILL_KEEP_OUT),$(ECO_TOP)/final.def,$(LANE_FILL_LEF) $(ECO_LANE)/views/$(LANE).lef)

.PHONY: gds-1.3
gds-1.3: $(ECO_LANE)/final.gds $(ECO_TOP)/final.gds

# DECAP TRIAL
# A hundred decaps in the 1.3 lane, once in fill places with Metal1 or Via1
# wiring within spacing and once in the places that the 1.4 plan gives its
# decaps, each judged by the router's check, the sign-off's routing, lvs and
# drc checks (the kit's extra rules included) on its own filled GDS.
DECAP_TRIAL_DIR := $(SPARES_DIR)/decap_trial
DECAP_TRIAL_COUNT := 100

$(DECAP_TRIAL_DIR)/%/final.def: $(ECO_LANE)/eco.odb $(SPARE_LANE)/spares.odb flow/spares/decap_trial.tcl
	@mkdir -p $(@D)
	FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(LANE) FLOW_IN=$(ECO_LANE)/eco.odb FLOW_SDC=$(SDC_DIR)/$(LANE).func.sdc \
	FLOW_OUT=$(@D)/trial.odb FLOW_REPORTS=$(@D)/reports FLOW_THREADS=$(THREADS) FLOW_TRIAL=$* FLOW_COUNT=$(DECAP_TRIAL_COUNT) \
	FLOW_PLACES=$(SPARE_LANE)/places FLOW_DECAPS=$(SPARE_LANE)/plan/decaps.tsv \
	$(call layout,flow/spares/decap_trial.tcl,$(@D)/trial.log)
	grep -E '^decap trial: [0-9]|check_drc: ' $(@D)/trial.log

$(DECAP_TRIAL_DIR)/%/final_unfilled.gds: $(DECAP_TRIAL_DIR)/%/final.def
	$(call stream_gds,$<,$(LANE),,)

$(DECAP_TRIAL_DIR)/%/final.gds: $(DECAP_TRIAL_DIR)/%/final_unfilled.gds
	$(call fill,$(LANE),$<,$(LANE_FILL_LAYERS),$(LANE_FILL_KEEP_OUT),$(@D)/final.def,$(LANE_FILL_LEF))

.PRECIOUS: $(DECAP_TRIAL_DIR)/%/final.def $(DECAP_TRIAL_DIR)/%/final_unfilled.gds
.PHONY: decap-trial
decap-trial: $(DECAP_TRIAL_DIR)/wired/final.gds $(DECAP_TRIAL_DIR)/chosen/final.gds $(ECO_DESIGNS)
	@for trial in wired chosen; do \
	    sed -e 's|^def = .*|def = "$(DECAP_TRIAL_DIR)/'$$trial'/final.def"|' -e 's|^gds = .*|gds = "$(DECAP_TRIAL_DIR)/'$$trial'/final.gds"|' \
	        signoff/$(LANE)_spares.toml > $(DECAP_TRIAL_DIR)/$$trial/signoff.toml; \
	    nice signoff run $(DECAP_TRIAL_DIR)/$$trial/signoff.toml --only routing,lvs,drc --out $(DECAP_TRIAL_DIR)/$$trial/signoff \
	        > $(DECAP_TRIAL_DIR)/$$trial/signoff.log 2>&1 & \
	done; wait
	@for trial in wired chosen; do echo "$$trial:"; grep -E '^(PASS|FAIL|ERROR) |SIGNOFF' $(DECAP_TRIAL_DIR)/$$trial/signoff.log; done

# CLOCK NETS FOR SPARE FLIP-FLOPS
# For each group and clock domain, the nearest ungated leaf net of the tree
# that a later metal-only change can hang a spare flip-flop on, written into
# the specification's table.
SPARE_CLOCK_SLEW := 0.32
SPARE_CLOCK_DOC ?= doc/units/spare_clocks.rst

$(SPARES_DIR)/%/clock_nets.tsv: $(SPARES_DIR)/%/spares.odb flow/spares/clock_nets.tcl
	FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$* FLOW_IN=$< FLOW_SDC=$(SDC_DIR)/$*.func.sdc FLOW_OUT=$@ FLOW_REPORTS=$(@D)/reports \
	FLOW_THREADS=$(THREADS) FLOW_SPARES=$(@D)/plan/spares.tsv FLOW_CLOCK_SLEW=$(SPARE_CLOCK_SLEW) \
	$(if $(filter $(TOP),$*),FLOW_LANE_LEF=$(SPARE_LANE)/views/$(LANE).lef FLOW_LANE_LIB=$(SPARE_LANE)/views/$(LANE)_slow.lib) \
	$(call layout,flow/spares/clock_nets.tcl,$(@D)/clock_nets.log)
	grep '^clock nets:' $(@D)/clock_nets.log

.PHONY: spare-clocks
spare-clocks: $(SPARE_LANE)/clock_nets.tsv $(SPARE_TOP)/clock_nets.tsv
	$(PYTHON_EXE) scripts/spare_clock_table.py $(LANE)=$(SPARE_LANE)/clock_nets.tsv $(TOP)=$(SPARE_TOP)/clock_nets.tsv \
	    --limit $(SPARE_CLOCK_SLEW) --out $(SPARE_CLOCK_DOC)

# DIFFERENCES AGAINST 1.3
# The cells and nets that the insertion changed against each level's 1.3
# final DEF, fill cells left out as the sign-off's frozen check does. Every
# added cell must be a spare or a decap, and every net with a new connection
# a tie net, with no net rerouted without one.
.PHONY: spares-diff
SPARES_BEFORE_DIR ?= $(ECO_DIR)
SPARES_BEFORE_DEF ?= final.def
spares-diff: $(LANE_FINAL).def $(TOP_FINAL).def $(foreach level,$(LANE) $(TOP),$(SPARES_BEFORE_DIR)/$(level)/$(SPARES_BEFORE_DEF))
	@mkdir -p $(SPARES_DIR)/diff; failed=0; \
	for level in $(LANE) $(TOP); do \
	    $(PYTHON_EXE) scripts/eco_diff.py $(SPARES_BEFORE_DIR)/$$level/$(SPARES_BEFORE_DEF) $(SPARES_DIR)/$$level/final.def \
	        > $(SPARES_DIR)/diff/$$level.txt || { cat $(SPARES_DIR)/diff/$$level.txt; exit 1; }; \
	    echo "$$level: $$(tail -1 $(SPARES_DIR)/diff/$$level.txt)"; \
	    if grep -E '^added ' $(SPARES_DIR)/diff/$$level.txt | grep -v -E '^added (spare_g[0-9]+_[a-z_]+|decap_[0-9]+) '; then \
	        echo "FAIL spares-diff: $$level has added cells that are neither spares nor decaps"; failed=1; fi; \
	    if grep -E '^connected ' $(SPARES_DIR)/diff/$$level.txt | grep -v -E '^connected spare_g[0-9]+_tie_low$$'; then \
	        echo "FAIL spares-diff: $$level has new connections on nets that are not tie nets"; failed=1; fi; \
	    if grep -E '^(rerouted|dropped|moved|removed|resized) ' $(SPARES_DIR)/diff/$$level.txt; then \
	        echo "FAIL spares-diff: $$level has cells or nets changed beyond the insertion"; failed=1; fi; \
	done; exit $$failed

# BASE LAYERS
# The compare of 1.3 against 1.4 needs both releases' filled GDS, and the
# package takes each level's base-layer digest.
base-layers base-layers-cases: gds-1.3 $(LANE_FINAL).gds $(TOP_FINAL).gds

.PHONY: base-layers-digest
base-layers-digest: $(LANE_FINAL).gds $(TOP_FINAL).gds
	@mkdir -p $(BASE_REPORTS)
	@for level in $(LANE) $(TOP); do \
	    $(BASE_COMPARE) --digest-only $(SPARES_DIR)/$$level/final.gds --top $$level > $(BASE_REPORTS)/$$level.digest \
	        || { cat $(BASE_REPORTS)/$$level.digest; exit 1; }; \
	    cat $(BASE_REPORTS)/$$level.digest; \
	done
