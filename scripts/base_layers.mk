.PHONY: base-layers base-layers-cases

# BASE LAYERS
# Each level's base layers in the later release against the earlier one.
# Every difference must lie in a cell that the later DEF adds, or in fill
# split again beside it, and the top also allows the lane's added cells in
# each lane instance. A release folder holds <level>/final.gds and
# <level>/final.def, read as the build holds them, so the targets never start
# the layout flow. Release 1.2 is in build/ and 1.3 in build/eco/.
BASE_OLD_DIR ?= $(BUILD)/eco
BASE_NEW_DIR ?= $(BUILD)/spares
BASE_REPORTS ?= $(BUILD)/spares/base_layers
BASE_THREADS := 4
BASE_COMPARE = $(PYTHON_EXE) scripts/base_layers.py --lef $(CELL_LEF) --threads $(BASE_THREADS)
base_old = $(BASE_OLD_DIR)/$(1)/final
base_new = $(BASE_NEW_DIR)/$(1)/final

# Fill cells close the gaps that the added cells leave, and the kit's fill
# cells draw Activ and GatPoly inside their boxes, so fill split again beside
# an added cell differs in both. Fill changed anywhere else still fails.
BASE_LANE_ALLOWED = --added $(call base_old,$(LANE)).def $(call base_new,$(LANE)).def --refill
BASE_TOP_ALLOWED = --added $(call base_old,$(TOP)).def $(call base_new,$(TOP)).def --refill \
	--block $(call base_old,$(LANE)).def $(call base_new,$(LANE)).def

# $(call base_run,level,options)
# The whole report is kept and its result line shown. A run without one
# fails.
base_run = report=$(BASE_REPORTS)/$(1).txt; \
	$(BASE_COMPARE) $(call base_old,$(1)).gds $(call base_new,$(1)).gds --top $(1) $(2) > $$report 2>&1 || failed=1; \
	grep -m1 -E '^(PASS|FAIL) base-layers:' $$report || { echo "FAIL base-layers: $(1): no result"; tail -5 $$report; failed=1; }

base-layers:
	@mkdir -p $(BASE_REPORTS)
	@failed=0; \
	$(call base_run,$(LANE),$(BASE_LANE_ALLOWED)); \
	$(call base_run,$(TOP),$(BASE_TOP_ALLOWED)); \
	exit $$failed

# BAD INPUTS
# A copy of the later lane GDS in which one cell of the earlier DEF has an
# Activ shape moved must fail on Activ alone. The later top against the
# earlier with no difference allowed, as release 1.5 will run it, must fail
# too.
BASE_CASES := $(BASE_REPORTS)/cases
BASE_STRICT_LEVEL ?= $(TOP)

base-layers-cases:
	@mkdir -p $(BASE_CASES)
	@failed=0; moved=$(BASE_CASES)/moved_activ; strict=$(BASE_CASES)/no_difference_allowed; \
	$(PYTHON_EXE) tests/cases/base_layers/move_activ.py $(call base_new,$(LANE)).gds $$moved.gds \
	    --top $(LANE) --def $(call base_old,$(LANE)).def > $$moved.log 2>&1 || { cat $$moved.log; exit 1; }; \
	cat $$moved.log; \
	if $(BASE_COMPARE) $(call base_old,$(LANE)).gds $$moved.gds --top $(LANE) $(BASE_LANE_ALLOWED) > $$moved.txt 2>&1; then \
	    echo "tests/cases/base_layers/move_activ.py: the compare passed a bad input"; failed=1; \
	elif line=$$(grep -m1 '^FAIL base-layers: $(LANE): differences outside the added cells: Activ ' $$moved.txt \
	    | grep -v '; '); then \
	    echo "moved Activ: $$line"; \
	else \
	    echo "tests/cases/base_layers/move_activ.py: no failure on Activ alone"; tail -3 $$moved.txt; failed=1; \
	fi; \
	if $(BASE_COMPARE) $(call base_old,$(BASE_STRICT_LEVEL)).gds $(call base_new,$(BASE_STRICT_LEVEL)).gds \
	    --top $(BASE_STRICT_LEVEL) > $$strict.txt 2>&1; then \
	    echo "$(BASE_STRICT_LEVEL) with no difference allowed: the compare passed"; failed=1; \
	elif line=$$(grep -m1 '^FAIL base-layers: .* differ, and no difference is allowed' $$strict.txt); then \
	    echo "no difference allowed: $$line"; \
	else \
	    echo "$(BASE_STRICT_LEVEL) with no difference allowed: no failure on a difference"; tail -3 $$strict.txt; failed=1; \
	fi; \
	exit $$failed
