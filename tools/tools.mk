THREADS ?= 8

# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_EFFORT ?= medium
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate4sd1_1 sg13g2_antennanp

# $(call synthesize,top,sources,liberty,sdc,netlist,reports)
define synthesize
	mkdir -p $(6)
	SYNTH_TOP='$(1)' SYNTH_SOURCES='$(abspath $(2))' SYNTH_LIBERTY='$(3)' \
	SYNTH_LEF='$(TECH_LEF) $(CELL_LEF)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_SDC='$(abspath $(4))' SYNTH_SDC_DIR=/opt/signoff SYNTH_NETLIST='$(abspath $(5))' \
	SYNTH_REPORTS='$(abspath $(6))' SYNTH_STAGES='$(abspath $(6))/stages' \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_TOOL) tools/synth.tcl > $(6)/synth.log 2>&1 || { tail -20 $(6)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-040\]' $(6)/synth.log
endef

# $(call reference,top,sources,liberty,output,removed ports)
define reference
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach port,$(5),--remove-port $(port)) \
	    --threads $(THREADS) -o $(4) $(2) > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

# LAYOUT
LAYOUT_TOOL := laypnr

# $(call layout,script,log)
define layout
	$(LAYOUT_TOOL) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Messages of the layout tool's timer that the CI flow treats as faults: a
# name in the constraints that matches nothing, and an exception that the
# timer could not apply.
LAYOUT_UNMATCHED := '\[WARNING STA-[0-9]+\] .*(not found|does nothing)'

# SIMULATION
SIM_TOOL := poppy
SIMULATE = $(SIM_TOOL) sim

# EQUIVALENCE
EQUIV_TOOL := eqcheck
EQUIV_BUDGET_S ?= 1800

# $(call equivalence,folder,top,clocks,liberty)
# The checker refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/ below it.
define equivalence
$(call equivalence_job,$(1),$(2),$(3),$(4))
$(call equivalence_run,$(1))
endef

# $(call equivalence_job,folder,top,clocks,liberty[,template])
define equivalence_job
	sed -e 's|@TOP@|$(2)|g' -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(3)))|' \
	    -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(4)))|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	    -e 's|@THREADS@|$(THREADS)|' $(or $(5),tools/equivalence.yaml) > $(1)/job.yaml
endef

# $(call equivalence_run,folder): one shell line that ends with the checker's
# own status, which is 0 only for a proof.
define equivalence_run
	cd $$(realpath $(1)) && start=$$(date +%s) && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1; \
	    status=$$?; tail -5 equivalence.log; echo "equivalence of $(1): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef

comma := ,
empty :=
space := $(empty) $(empty)

# VERSIONS
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version
