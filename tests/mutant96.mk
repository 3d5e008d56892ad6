.PHONY: mutant96-test mutant96-cases mutant96-proof mutant96-proof-cases

# TOP MUTANT 96
# The sign-off draw's mutant 96 takes the reset off aid_write_valid of the
# aiding port. Since the reset change of release 1.3 no port of the top can
# show it: the synchronized reset falls just after an edge, and a message
# that the port register takes on that edge is held for one cycle in which
# the memory's enable is already gated by core_rst_n. The unit bench of the
# port and the store sees the held request, and the proof shows that the
# top's view of the store is unchanged for every reset of three edges or
# more. The specification's minimum is about fourteen.
MUTANT96_DIR ?= $(BUILD)/mutant96
MUTANT96_RTL ?= $(METAL_SRC)/rtl
MUTANT96_PATCH := tests/cases/mutant96/aid_write_valid.patch
MUTANT96_BENCH := aiding_reset_tb
MUTANT96_SEED ?= 1

# The aiding port starts from random two-state values. In four states the
# mutant's register feeds back through its own grant and never leaves X,
# which would end the mutated run on the time-out instead of on its check.
MUTANT96_OPTIONS = $(SIM_RTL_FLAGS) $(call random_start,$(MUTANT96_SEED),aiding_port)

# $(call mutant96_run,folder,rtl folder): runs the bench on the RTL of the
# folder, shows its result lines and leaves the exit status in folder/status
define mutant96_run
	$(call file_list,$(1)/$(MUTANT96_BENCH).f,$(call metal_unit_sources,$(MUTANT96_BENCH),$(2)))
	@$(call simulation,$(1)/$(MUTANT96_BENCH).f,$(MUTANT96_BENCH),$(MUTANT96_SEED),$(MUTANT96_OPTIONS),$(1)/run.log); \
	echo $$? > $(1)/status; grep -E '^(offset|PASS|FAIL)' $(1)/run.log | sed 's/^/    /'
endef

# UNIT BENCH
mutant96-test: $(METAL_SRC)/applied
	$(call mutant96_run,$(MUTANT96_DIR)/release,$(MUTANT96_RTL))
	@log=$(MUTANT96_DIR)/release/run.log; \
	if [ "$$(cat $(MUTANT96_DIR)/release/status)" = 0 ] && grep -q '^PASS $(MUTANT96_BENCH)$$' $$log && ! grep -q '^FAIL' $$log; then \
	    echo "$(MUTANT96_BENCH): pass on $(MUTANT96_RTL)"; \
	else echo "FAIL: $(MUTANT96_BENCH) on $(MUTANT96_RTL), see $$log"; exit 1; fi

# The mutated copy must fail on the store's request in reset alone, at the
# offset that puts the port register's handshake on the reset's edge. Every
# check at the port and on the memory's words still passes.
mutant96-cases: $(METAL_SRC)/applied
	@rm -rf $(MUTANT96_DIR)/mutant && mkdir -p $(MUTANT96_DIR)/mutant && cp -r $(MUTANT96_RTL) $(MUTANT96_DIR)/mutant/
	@patch -s -p1 -d $(MUTANT96_DIR)/mutant < $(MUTANT96_PATCH)
	$(call mutant96_run,$(MUTANT96_DIR)/mutant,$(MUTANT96_DIR)/mutant/rtl)
	@log=$(MUTANT96_DIR)/mutant/run.log; \
	if grep -q -E '^(PASS|FAIL $(MUTANT96_BENCH): time-out)' $$log; then echo "FAIL: $(MUTANT96_PATCH) was not caught"; exit 1; fi; \
	grep -q '^FAIL store_idle_in_reset offset 1 ' $$log || { echo "FAIL: $(MUTANT96_PATCH) did not fail on the store's request in reset"; exit 1; }; \
	others=$$(grep -E '^FAIL [a-z_]+ offset' $$log | grep -v -c '^FAIL store_idle_in_reset '); \
	test $$others -eq 0 || { echo "FAIL: $(MUTANT96_PATCH) also failed $$others checks at the port or on the memory"; exit 1; }; \
	echo "$(MUTANT96_PATCH): caught by store_idle_in_reset alone, as it must be"

# PROOF AT THE TOP'S VIEW OF THE STORE
# The lists name the RTL through @RTL@, which must be a relative path.
# $(call mutant96_proof,list,mutant,folder)
define mutant96_proof
	@mkdir -p $(MUTANT96_DIR)
	@sed 's|@RTL@|$(MUTANT96_RTL)|g' $(1) > $(MUTANT96_DIR)/$(notdir $(1))
	@list=$(MUTANT96_DIR)/$(notdir $(1)); name=$(2); folder=$(3); $(MUTANT_RUN)
endef

mutant96-proof: $(METAL_SRC)/applied
	$(call mutant96_proof,tests/cases/mutant96/proof.yaml,top-96,$(MUTANT96_DIR)/proof)
	@test "$$(cat $(MUTANT96_DIR)/proof/status)" = 0 || { echo "FAIL: mutant 96 not proved, see $(MUTANT96_DIR)/proof/equivalence.log"; exit 1; }

# With the reset seen low at two edges the message is written after the
# reset, and the checker must report that as a difference.
mutant96-proof-cases: $(METAL_SRC)/applied
	$(call mutant96_proof,tests/cases/mutant96/short_reset.yaml,top-96-short-reset,$(MUTANT96_DIR)/proof_short_reset)
	@status=$$(cat $(MUTANT96_DIR)/proof_short_reset/status); \
	if [ "$$status" != 1 ]; then echo "FAIL: the short reset ended with $$status, not as a difference"; exit 1; fi; \
	echo "top-96-short-reset: a difference, as it must be (see $(MUTANT96_DIR)/proof_short_reset/equivalence.log)"
