.PHONY: gds-compare gds-compare-cases

# GDS COMPARE
# Release 1.5 changes Metal1 to Metal3 and their vias at the top. Every layer
# below them and every layer above them, in every datatype and with its
# fill, must be exactly as at 1.4, and the lane's GDS must be the same file.
# The 1.4 GDS are named by the spare insertion's folders, since the release's
# own final results move on to 1.5.
SPARES_TOP_GDS ?= $(SPARE_TOP)/final.gds
SPARES_LANE_GDS ?= $(SPARE_LANE)/final.gds
METAL_TOP_GDS ?= $(BUILD)/metal/$(TOP)/final.gds
METAL_LANE_GDS ?= $(LANE_FINAL).gds
# sha256 of each level's GDS in release 1.4 (run release-1.4)
RELEASE_1_4_LANE_GDS := 6bd564b6a64ce080b7e4a4324fcbbf43216815c3bb7d351e33cb331391119541
RELEASE_1_4_TOP_GDS := 7aa776c9bcfb27b3392d6a21ef74f5cd4bd504d98d62fbea8a760417413c8af6
GDS_COMPARE_DIR ?= $(BUILD)/metal/gds_compare
GDS_COMPARE_THREADS := 4
GDS_TOP_SETS := base,held
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
GDS_COMPARE = $(PYTHON_EXE) scripts/gds_compare.py --lyp $(KIT_LAYERS) --threads $(GDS_COMPARE_THREADS)

# $(call gds_compare_run,report,old,new,top,sets)
# The whole report is kept and its result line shown. A run without one
# fails.
gds_compare_run = report=$(GDS_COMPARE_DIR)/$(1).txt; \
	$(GDS_COMPARE) $(2) $(3) --top $(4) --layers $(5) > $$report 2>&1 || failed=1; \
	grep -m1 -E '^(PASS|FAIL) gds-compare:' $$report \
	    || { echo "FAIL gds-compare: $(4): no result"; tail -5 $$report; failed=1; }

gds-compare: $(SPARES_TOP_GDS) $(METAL_TOP_GDS) $(METAL_LANE_GDS)
	@mkdir -p $(GDS_COMPARE_DIR)
	@failed=0; \
	$(call gds_compare_run,$(TOP),$(SPARES_TOP_GDS),$(METAL_TOP_GDS),$(TOP),$(GDS_TOP_SETS)); \
	$(call gds_compare_run,$(LANE),$(SPARES_LANE_GDS),$(METAL_LANE_GDS),$(LANE),base); \
	for pair in "$(LANE) $(METAL_LANE_GDS) $(RELEASE_1_4_LANE_GDS)" "$(TOP) $(SPARES_TOP_GDS) $(RELEASE_1_4_TOP_GDS)"; do \
	    set -- $$pair; new=$$(sha256sum < $$2 | cut -c1-64); \
	    if [ "$$new" = "$$3" ]; then echo "PASS gds-compare: $$1: $$2 has the sha256 of release 1.4, $$new"; \
	    else echo "FAIL gds-compare: $$1: sha256 of $$2 $${new:-missing}, of release 1.4 $$3"; failed=1; fi; \
	done; \
	exit $$failed

# BAD INPUTS
# Copies of the 1.5 top with one shape moved by 0.5 um, one Metal4 fill piece
# and one Activ shape of a placed cell, must each fail on their own layer
# alone. The 1.4 top against itself must pass.
GDS_COMPARE_CASES := $(GDS_COMPARE_DIR)/cases
GDS_CASE_LAYERS := Metal4.filler Activ.drawing

gds-compare-cases:
	@mkdir -p $(GDS_COMPARE_CASES)
	@failed=0; \
	for layer in $(GDS_CASE_LAYERS); do \
	    moved=$(GDS_COMPARE_CASES)/moved_$$layer; \
	    if ! $(PYTHON_EXE) tests/cases/gds_compare/move_shape.py $(METAL_TOP_GDS) $$moved.gds --top $(TOP) \
	        --layer $$layer --lyp $(KIT_LAYERS) > $$moved.log 2>&1; then \
	        cat $$moved.log; failed=1; continue; \
	    fi; \
	    cat $$moved.log; \
	    if $(GDS_COMPARE) $(SPARES_TOP_GDS) $$moved.gds --top $(TOP) --layers $(GDS_TOP_SETS) > $$moved.txt 2>&1; then \
	        echo "moved $$layer: the compare passed a bad input"; failed=1; \
	    elif line=$$(grep -m1 "^FAIL gds-compare: $(TOP): 1 of [0-9]* layers differ: $$layer " $$moved.txt); then \
	        echo "moved $$layer: $$line"; \
	    else \
	        echo "moved $$layer: no failure on $$layer alone"; tail -3 $$moved.txt; failed=1; \
	    fi; \
	done; \
	same=$(GDS_COMPARE_CASES)/same; \
	if $(GDS_COMPARE) $(SPARES_TOP_GDS) $(SPARES_TOP_GDS) --top $(TOP) --layers $(GDS_TOP_SETS) > $$same.txt 2>&1; then \
	    echo "1.4 against itself: $$(grep -m1 '^PASS gds-compare:' $$same.txt)"; \
	else \
	    echo "1.4 against itself: $$(grep -m1 '^FAIL gds-compare:' $$same.txt || tail -3 $$same.txt)"; failed=1; \
	fi; \
	exit $$failed
