# MUTANT PROOFS
# Each mutant of mutants.yaml is written into a copy of the RTL, synthesized,
# and compared with the reference of the unchanged RTL from a reset of every
# domain, in functional mode. Only exit 0 of the checker counts as a proof.
MUTANT_DIR ?= $(BUILD)/mutants
MUTANT_LIST ?= tools/mutants/mutants.yaml
MUTANT_THREADS ?= 4
MUTANT_BUDGET_S ?= 1800
MUTANT_NAMES := $(shell python3 tools/mutants/mutate.py names $(MUTANT_LIST))
MUTANT_CASES := $(wildcard tests/cases/mutant_proofs/*.yaml)

.PHONY: mutant-proofs mutant-proof-cases $(addprefix mutant-proof-,$(MUTANT_NAMES))

# Shell command with list, name and folder set; leaves the checker's exit
# status in folder/status.
MUTANT_RUN = rm -rf $$folder && mkdir -p $$folder/in && \
	python3 tools/mutants/mutate.py generate $$list $$name --out $$folder --template tools/mutants/proof.yaml \
	    --liberty $(abspath $(SLOW_LIBERTY)) --budget $(MUTANT_BUDGET_S) --threads $(MUTANT_THREADS) && \
	$(SYNTH_TOOL) ref --top $$(cat $$folder/top) $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) --threads $(MUTANT_THREADS) \
	    -o $$folder/in/reference.v -f $$folder/original.f > $$folder/reference.log 2>&1 && \
	$(SYNTH_TOOL) --top $$(cat $$folder/top) $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) --same-polarity --registers keep \
	    --threads $(MUTANT_THREADS) --stages $$folder/in/stages -o $$folder/in/mutant.v -f $$folder/mutant.f \
	    > $$folder/synthesis.log 2>&1 && \
	( cd $$(realpath $$folder) && /usr/bin/time -f 'wall %e s, peak %M kB' $(EQUIV_TOOL) --config job.yaml \
	    > equivalence.log 2> time.log; echo $$? > status ) && \
	echo "$$name: $$(grep -h 'Verdict' $$folder/equivalence.log | sed 's/^.*\[eqcheck\] //') ($$(tail -1 $$folder/time.log))"

$(addprefix mutant-proof-,$(MUTANT_NAMES)): mutant-proof-%:
	@list=$(MUTANT_LIST); name=$*; folder=$(MUTANT_DIR)/$*; $(MUTANT_RUN)
	@test "$$(cat $(MUTANT_DIR)/$*/status)" = 0

# Every mutant is tried even when one is not proved; the target then fails.
mutant-proofs:
	@list=$(MUTANT_LIST); failed=""; for name in $(MUTANT_NAMES); do \
	    folder=$(MUTANT_DIR)/$$name; $(MUTANT_RUN) || exit 1; \
	    test "$$(cat $$folder/status)" = 0 || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: not proved:$$failed"; exit 1; fi

# A mutant that changes a lane port must come out as a difference (exit 1).
mutant-proof-cases:
	@for list in $(MUTANT_CASES); do \
	    for name in $$(python3 tools/mutants/mutate.py names $$list); do \
	        folder=$(MUTANT_DIR)/case_$$name; $(MUTANT_RUN) || exit 1; \
	        status=$$(cat $$folder/status); \
	        if [ "$$status" != 1 ]; then echo "FAIL: $$list $$name ended with $$status, not as a difference"; exit 1; fi; \
	        grep -h 'Found difference for' $$folder/equivalence.log | sed 's/^.*\[eqcheck\] //'; \
	    done; \
	done
