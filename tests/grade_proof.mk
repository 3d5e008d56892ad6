.PHONY: grade-rtl-proof grade-rtl-proof-cases

# GRADE RTL AT THE 1.5 VALUES
# The grade's patch turns the deskew window and the seek limit into
# parameters of deskew_control, and reacq_top passes the grade's values. The
# proof takes deskew_control with the patch's text at its defaults (72 and
# 113) and shows it equal to the 115 MHz module from reset, so that the grade's
# RTL differs from the 115 MHz product's in these two values alone.
GRADE_PROOF_DIR ?= $(BUILD)/grade_proof
GRADE_PROOF_RTL ?= $(REPAIR_SRC)/rtl
GRADE_PROOF_PATCH := eco/g140.patch
GRADE_PROOF_LIST := tests/cases/grade_proof/deskew.yaml
GRADE_PROOF_CASES := $(filter-out $(GRADE_PROOF_LIST),$(wildcard tests/cases/grade_proof/*.yaml))
GRADE_PROOF_MODULE := top/deskew_control.sv

# PATCHED COPY
# The proof's edited module must equal the patch applied to the 1.5 RTL, or
# the proof would be about a module that the grade does not build. Both
# copies carry the reset, metal and repair patches.
$(GRADE_PROOF_DIR)/patched/applied: $(REPAIR_SRC)/applied $(GRADE_PROOF_PATCH)
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp -r $(GRADE_PROOF_RTL)/. $(@D)/rtl/
	patch -s -p1 -d $(@D) < $(GRADE_PROOF_PATCH)
	touch $@

# The lists name the RTL through @RTL@, which must be a relative path.
# Shell command with source and folder set; each list holds one mutant.
GRADE_PROOF_RUN = mkdir -p $(GRADE_PROOF_DIR) && list=$(GRADE_PROOF_DIR)/$$(basename $$source) && \
	sed 's|@RTL@|$(GRADE_PROOF_RTL)|g' $$source > $$list && \
	name=$$(python3 tools/mutants/mutate.py names $$list) && $(MUTANT_RUN)

# PROOF
grade-rtl-proof: $(REPAIR_SRC)/applied $(GRADE_PROOF_DIR)/patched/applied
	@source=$(GRADE_PROOF_LIST); folder=$(GRADE_PROOF_DIR)/deskew; $(GRADE_PROOF_RUN)
	@cmp -s $(GRADE_PROOF_DIR)/patched/rtl/$(GRADE_PROOF_MODULE) $(GRADE_PROOF_DIR)/deskew/$(GRADE_PROOF_RTL)/$(GRADE_PROOF_MODULE) \
	    || { echo "FAIL: $(GRADE_PROOF_LIST) does not give the module of $(GRADE_PROOF_PATCH)"; exit 1; }
	@test "$$(cat $(GRADE_PROOF_DIR)/deskew/status)" = 0 \
	    || { echo "FAIL: the grade's deskew_control not proved, see $(GRADE_PROOF_DIR)/deskew/equivalence.log"; exit 1; }
	@echo "grade-deskew: $(GRADE_PROOF_MODULE) of $(GRADE_PROOF_PATCH) at 72 and 113 equals the 115 MHz product's"

# BAD INPUTS
# A default one step away from 1.5's must come out as a difference (exit 1),
# and its module must differ from the patch's.
grade-rtl-proof-cases: $(REPAIR_SRC)/applied $(GRADE_PROOF_DIR)/patched/applied
	@test -n "$(GRADE_PROOF_CASES)" || { echo "FAIL: no list in tests/cases/grade_proof besides $(GRADE_PROOF_LIST)"; exit 1; }
	@for source in $(GRADE_PROOF_CASES); do \
	    folder=$(GRADE_PROOF_DIR)/case_$$(basename $$source .yaml); $(GRADE_PROOF_RUN) || exit 1; \
	    status=$$(cat $$folder/status); \
	    if [ "$$status" != 1 ]; then echo "FAIL: $$source ended with $$status, not as a difference"; exit 1; fi; \
	    if cmp -s $(GRADE_PROOF_DIR)/patched/rtl/$(GRADE_PROOF_MODULE) $$folder/$(GRADE_PROOF_RTL)/$(GRADE_PROOF_MODULE); then \
	        echo "FAIL: $$source gives the module of $(GRADE_PROOF_PATCH)"; exit 1; fi; \
	    echo "$$name: a difference, as it must be (see $$folder/equivalence.log)"; \
	done
