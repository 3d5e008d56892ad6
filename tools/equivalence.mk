.PHONY: equivalence-final equivalence-final-lane equivalence-final-top equivalence-final-cases

# EQUIVALENCE OF THE FINAL NETLISTS
# Each level's final netlist, after scan, clock tree, hold repair and the ECO,
# against its RTL with scan_en held low and scan_out taken off both sides. The
# top sees the lane as a box on both sides, compared at its pins, so that the
# lane's own proof stands for its inside.
#
# The lane is proved in one job. The top's direct job ends undecided (exit 2),
# because the hints of synthesis reach only its own netlist, so the top is
# proved in two jobs whose claims chain: the RTL against the synthesized
# netlist, and that netlist against the final one.
# At release 1.3 the final netlists are the ECO's, the RTL is the patched
# copy, and the synthesized netlists and hints are those of the patched RTL.
# From release 1.4 the final netlists carry the spare cells and decaps, and
# the synthesized netlists and hints stay those of the patched RTL.
# From release 1.5 the top's final netlist and its synthesized reference come
# from the metal change's folder, which EQUIV_FINAL_DIR_<level> and
# EQUIV_SYNTH_DIR_<level> name, and its RTL carries both patches.
EQUIV_FINAL_ROOT ?= $(ECO_DIR)
EQUIV_SYNTH_ROOT ?= $(ECO_DIR)
equivalence_level_dir = $(or $(EQUIV_FINAL_DIR_$(1)),$(EQUIV_FINAL_ROOT)/$(1))
equivalence_synth_dir = $(or $(EQUIV_SYNTH_DIR_$(1)),$(EQUIV_SYNTH_ROOT)/$(1))
equivalence_final_dir = $(call equivalence_level_dir,$(1))/equivalence_final

EQUIV_SOURCES_$(LANE) ?= $(ECO_LANE_SOURCES)
EQUIV_LIBERTY_$(LANE) = $(SLOW_LIBERTY)
EQUIV_CLOCKS_$(LANE) := core_clk lane_clk

EQUIV_SOURCES_$(TOP) ?= $(ECO_TOP_SOURCES)
EQUIV_LIBERTY_$(TOP) = $(SLOW_LIBERTY) $(FINAL_LANE_DIR)/$(LANE)_slow.lib
EQUIV_CLOCKS_$(TOP) := core_clk ctl_clk lane0_clk lane1_clk lane2_clk lane3_clk scan_clk

# The sign-off RTL check leaves this register to random cycles, so both sides
# of the top's jobs bring it out on an extra output, observed, which makes its
# value in every cycle a compare point.
EQUIV_OBSERVED := u_handover/product_sum[31]

# Registers whose driving gate the bad-input case complements, one a level.
EQUIV_CASE_REGISTER_$(LANE) := u_power/magnitude_sum[24]
EQUIV_CASE_REGISTER_$(TOP) := u_handover/product_sum[31]

# NETLIST COPIES
# scan_out leaves the module's ports and stays as a wire, so that the ends of
# the chains stay in place.
EQUIV_SCAN_OFF := perl -0777 -pe 's{(\bmodule\s+\S+\s*\()(.*?)(\);)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); \
    $$ports =~ s/\s*,\s*scan_out\b|\bscan_out\s*,\s*//; "$$head$$ports$$tail"}se; \
    s/\n(\s*)output\s+(\[\d+:\d+\]\s+)?scan_out\s*;/\n$$1wire $$2scan_out;/'

# $(call observe,file,form): adds the output observed, driven by the bit of
# EQUIV_OBSERVED, to a netlist (form bit) or to the reference (form word).
define observe
	OBSERVED='$(EQUIV_OBSERVED)' FORM=$(2) perl -0777 -i -pe 'BEGIN { ($$word, $$bit) = $$ENV{OBSERVED} =~ /^(.*)\[(\d+)\]$$/; \
	    $$name = $$ENV{FORM} eq "word" ? "\\" . ($$word =~ s{/}{.}gr) . " " : "\\$$ENV{OBSERVED} "; \
	    $$net = $$ENV{FORM} eq "word" ? "$$name\[$$bit]" : $$name } \
	    index($$_, $$name) >= 0 or die "FAIL: no net $$name\n"; \
	    s/(\bmodule\s+\S+\s*\()/$${1}observed, /; s/\nendmodule/\n  output observed;\n  assign observed = $$net;\nendmodule/' $(1)
endef

# The checker runs in its own folder and reads no path through a link, so the
# job names every library by its real path.
real_paths = $(foreach file,$(1),$(or $(realpath $(file)),$(abspath $(file))))

# $(call equivalence_final_rules,level)
define equivalence_final_rules
$(call equivalence_final_dir,$(1))/reference.v: $$(EQUIV_SOURCES_$(1)) $$(filter %_slow.lib,$$(EQUIV_LIBERTY_$(1))) tools/tools.mk tools/equivalence.mk
	@mkdir -p $$(@D)
	$$(call reference,$(1),$$(EQUIV_SOURCES_$(1)),$$(EQUIV_LIBERTY_$(1)),$$@,scan_out)
	$$(if $$(filter $(TOP),$(1)),$$(call observe,$$@,word))

$(call equivalence_final_dir,$(1))/final.v: $(call equivalence_level_dir,$(1))/final.v tools/equivalence.mk
	$$(call scan_off_copy,$(1))

$(call equivalence_final_dir,$(1))/synth.v: $(call equivalence_synth_dir,$(1))/synth.v tools/equivalence.mk
	$$(call scan_off_copy,$(1))

endef

# $(call scan_off_copy,level)
define scan_off_copy
	@mkdir -p $(@D)
	@grep -q '^ *output .*scan_out;' $< || { echo "FAIL: $< has no scan_out port"; exit 1; }
	$(EQUIV_SCAN_OFF) $< > $@
	@! grep -q '^ *output .*scan_out;' $@ || { echo "FAIL: scan_out still a port of $@"; exit 1; }
	$(if $(filter $(TOP),$(1)),$(call observe,$@,bit))
endef

$(eval $(call equivalence_final_rules,$(LANE)))
$(eval $(call equivalence_final_rules,$(TOP)))

# JOBS
# $(call equivalence_inputs,folder,golden,golden name,candidate,hints)
define equivalence_inputs
	rm -rf $(1)/in && mkdir -p $(1)/in
	cp $(2) $(1)/in/$(3)
	if test -f $(2).boxes; then cp $(2).boxes $(1)/in/$(3).boxes; fi
	cp $(4) $(1)/in/netlist.v
	$(if $(5),if test -d $(5); then cp -r $(5) $(1)/in/stages; else mkdir $(1)/in/stages; fi)
endef

LANE_EQUIV := $(call equivalence_final_dir,$(LANE))
TOP_EQUIV := $(call equivalence_final_dir,$(TOP))

$(LANE_EQUIV)/rtl_final/passed: $(LANE_EQUIV)/reference.v $(LANE_EQUIV)/final.v tools/equivalence.yaml
	$(call equivalence_inputs,$(@D),$<,reference.v,$(LANE_EQUIV)/final.v,$(call equivalence_synth_dir,$(LANE))/synth/stages)
	$(call equivalence_job,$(@D),$(LANE),$(EQUIV_CLOCKS_$(LANE)),$(call real_paths,$(EQUIV_LIBERTY_$(LANE))),tools/equivalence.yaml)
	$(call equivalence_run,$(@D))
	touch $@

$(TOP_EQUIV)/rtl_synth/passed: $(TOP_EQUIV)/reference.v $(TOP_EQUIV)/synth.v tools/equivalence_top.yaml
	$(call equivalence_inputs,$(@D),$<,reference.v,$(TOP_EQUIV)/synth.v,$(call equivalence_synth_dir,$(TOP))/synth/stages)
	$(call equivalence_job,$(@D),$(TOP),$(EQUIV_CLOCKS_$(TOP)),$(call real_paths,$(EQUIV_LIBERTY_$(TOP))),tools/equivalence_top.yaml)
	$(call equivalence_run,$(@D))
	touch $@

$(TOP_EQUIV)/synth_final/passed: $(TOP_EQUIV)/synth.v $(TOP_EQUIV)/final.v tools/equivalence_netlists.yaml
	$(call equivalence_inputs,$(@D),$<,synthesized.v,$(TOP_EQUIV)/final.v,)
	$(call equivalence_job,$(@D),$(TOP),$(EQUIV_CLOCKS_$(TOP)),$(call real_paths,$(EQUIV_LIBERTY_$(TOP))),tools/equivalence_netlists.yaml)
	$(call equivalence_run,$(@D))
	touch $@

equivalence-final-lane: $(LANE_EQUIV)/rtl_final/passed
equivalence-final-top: $(TOP_EQUIV)/rtl_synth/passed $(TOP_EQUIV)/synth_final/passed
equivalence-final: equivalence-final-lane equivalence-final-top

# BAD INPUTS
# Each case complements the gate that drives one register in a copy of a
# final netlist, and the job that reads the final netlist must find the
# difference (exit 1). A proof or an undecided run fails the target.
# $(call equivalence_case,folder,golden,golden name,level,template,hints)
define equivalence_case
	$(call equivalence_inputs,$(1),$(2),$(3),/dev/null,$(6))
	tclsh tests/cases/equivalence/complement_driver.tcl $(call equivalence_final_dir,$(4))/final.v $(1)/in/netlist.v \
	    '$(EQUIV_CASE_REGISTER_$(4))' > $(1)/case.log || { cat $(1)/case.log; exit 1; }
	cat $(1)/case.log
	$(call equivalence_job,$(1),$(4),$(EQUIV_CLOCKS_$(4)),$(call real_paths,$(EQUIV_LIBERTY_$(4))),$(5))
	( $(call equivalence_run,$(1)) ); status=$$?; echo "exit $$status" > $(1)/result; \
	    test $$status -eq 1 || { echo "FAIL: the bad netlist of $(4) ended with exit $$status, not 1"; exit 1; }
	grep -m1 'Verdict: NOT-EQUIVALENT' $(1)/equivalence.log
endef

$(LANE_EQUIV)/case/result: $(LANE_EQUIV)/reference.v $(LANE_EQUIV)/final.v tools/equivalence.yaml \
        tests/cases/equivalence/complement_driver.tcl
	$(call equivalence_case,$(@D),$<,reference.v,$(LANE),tools/equivalence.yaml,$(call equivalence_synth_dir,$(LANE))/synth/stages)

$(TOP_EQUIV)/case/result: $(TOP_EQUIV)/synth.v $(TOP_EQUIV)/final.v tools/equivalence_netlists.yaml \
        tests/cases/equivalence/complement_driver.tcl
	$(call equivalence_case,$(@D),$<,synthesized.v,$(TOP),tools/equivalence_netlists.yaml)

equivalence-final-cases: $(LANE_EQUIV)/case/result $(TOP_EQUIV)/case/result
