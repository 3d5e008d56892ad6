.PHONY: fill-cases

# FILL
# Each level's GDS is streamed unfilled and filled in a step of its own by
# flow/common/fill.py. Lower metals are filled with pieces of the kit's
# filler rules, clear of the clock nets and Gray pointer bits that the DEF
# names. The lane fills its own routing layers, and Activ where no cell
# stands (the SRAMs' halos). TopMetal1 and TopMetal2 are filled once, at the
# top, by the kit's fill script, where the top's wires over the lanes are
# drawn. The top fills its lower metals and Activ only outside the lanes, and
# neither level fills lower metals inside an SRAM.
KIT_FILL := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py \
            $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/macros/sg13g2_filler_TopMetal.lym)
LANE_FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 Activ
LANE_FILL_KEEP_OUT := RM_IHPSG13_*
TOP_FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Activ
TOP_FILL_KEEP_OUT := $(LANE) RM_IHPSG13_*
LANE_FILL_LEF := $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
TOP_FILL_LEF := $(LANE_FILL_LEF) $(FINAL_LANE_DIR)/$(LANE).lef

# $(call fill,level,unfilled GDS,layers,keep-out patterns,DEF,LEF files)
define fill
	$(PYTHON_EXE) flow/common/fill.py $(2) $@ --top $(1) --layers $(3) --keep-out $(foreach pattern,$(4),'$(pattern)') \
	    --def $(5) --lef $(6) --map $(PLATFORM)/sg13g2.map \
	    --work $(@D)/fill > $(@D)/fill.log 2>&1 || { tail -20 $(@D)/fill.log; exit 1; }
	grep -E '^(fill|keep clear:|Metal)' $(@D)/fill.log
endef

$(LANE_FINAL).fill.sum: FORCE $(LANE_FINAL)_unfilled.gds
	$(call stamp,$(LANE_FINAL)_unfilled.gds $(LANE_FINAL).def flow/common/fill.py $(KIT_FILL),$(LANE_FILL_LAYERS) $(LANE_FILL_KEEP_OUT))

$(LANE_FINAL).gds: $(LANE_FINAL).fill.sum
	$(call fill,$(LANE),$(LANE_FINAL)_unfilled.gds,$(LANE_FILL_LAYERS),$(LANE_FILL_KEEP_OUT),$(LANE_FINAL).def,$(LANE_FILL_LEF))

# A release that holds layers of an earlier one takes their fill from it
# after the fill step (TOP_FILL_AFTER, with its inputs in TOP_FILL_INPUTS).
$(TOP_FINAL).fill.sum: FORCE $(TOP_FINAL)_unfilled.gds $(TOP_FILL_INPUTS)
	$(call stamp,$(TOP_FINAL)_unfilled.gds $(TOP_FINAL).def flow/common/fill.py $(KIT_FILL) $(TOP_FILL_INPUTS),$(TOP_FILL_LAYERS) $(TOP_FILL_KEEP_OUT) $(TOP_FILL_HELD))

$(TOP_FINAL).gds: $(TOP_FINAL).fill.sum
	$(call fill,$(TOP),$(TOP_FINAL)_unfilled.gds,$(TOP_FILL_LAYERS),$(TOP_FILL_KEEP_OUT),$(TOP_FINAL).def,$(TOP_FILL_LEF))
	$(TOP_FILL_AFTER)

# CASES
# Each case in tests/cases/fill/ is a small layout in text. A case with
# "expect: pieces" lines must fill, with the number of pieces on the layer
# inside each box in the range given, and give the same file when filled
# again. Any other case must fail with the message that its "expect:" line
# gives.
FILL_CASES_DIR := $(BUILD)/fill_cases

fill-cases:
	@failed=0; \
	for case in tests/cases/fill/*.txt; do \
	    name=$$(basename $$case .txt); folder=$(FILL_CASES_DIR)/$$name; mkdir -p $$folder; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    $(PYTHON_EXE) scripts/fill_case.py $$case $$folder/input.gds || exit 1; \
	    fill="$(PYTHON_EXE) flow/common/fill.py $$folder/input.gds $$folder/output.gds --top fill_case \
	        --layers $(TOP_FILL_LAYERS) --work $$folder"; \
	    if [ "$${expect%% *}" = pieces ]; then \
	        if ! $$fill > $$folder/fill.log 2>&1; then \
	            echo "$$case: the fill step failed"; tail -5 $$folder/fill.log; failed=1; continue; \
	        fi; \
	        first=$$(sha256sum < $$folder/output.gds); $$fill > $$folder/again.log 2>&1; \
	        [ "$$first" = "$$(sha256sum < $$folder/output.gds)" ] || { echo "$$case: a second fill differs"; failed=1; }; \
	        $(PYTHON_EXE) scripts/fill_case.py $$case $$folder/output.gds --count || failed=1; \
	    elif $$fill > $$folder/fill.log 2>&1; then \
	        echo "$$case: the fill step passed a bad input"; failed=1; \
	    elif [ -n "$$expect" ] && line=$$(grep -F -m1 "ERROR $$expect" $$folder/fill.log); then \
	        echo "$$case: $$line"; \
	    else \
	        echo "$$case: no failure '$$expect'"; tail -5 $$folder/fill.log; failed=1; \
	    fi; \
	done; \
	exit $$failed
