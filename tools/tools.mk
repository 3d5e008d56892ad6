THREADS ?= 8

# SYNTHESIS
SYNTH_TOOL := gatesyn
# The 140 MHz grade is built at high effort, which gave the lane 0.5% less
# area than medium at that clock (599,067 against 602,336 um2 with the
# macros), so that the grade keeps the 1.5 outline's utilization.
SYNTH_EFFORT_g140 := high
SYNTH_EFFORT ?= $(or $(SYNTH_EFFORT_$(GRADE)),medium)
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate4sd1_1 sg13g2_antennanp

# CLOCK GATES
# Synthesis turns load enables into the kit's gate with a test enable, which
# the Liberty marks dont_use. CLOCK_GATING=0 gives the ungated netlists of
# release 1.0 and keeps the gate barred, so that the setting also reaches the
# synthesis stamp.
CLOCK_GATING ?= 1
CLOCK_GATE := sg13g2_slgcp_1
ifneq ($(CLOCK_GATING),1)
SYNTH_DONT_USE += $(CLOCK_GATE)
endif

# Banks of four to eight flip-flops get a gate. By the typical Liberty at a
# clock slew of 0.1 ns, a scan flip-flop's clock pin takes 0.025 pJ a cycle,
# and the gate 0.022 pJ a cycle plus 0.015 pJ while it is open, so at an
# enable of 50% a gate pays from 2.3 flip-flops, and from about three once
# its enable's own toggles count. Eight flip-flops are the most that one gate
# drives within the clock-path transition limit.
CLOCK_GATE_BITS := 4:8

# Registers that are never gated: synchronizer stages and the reset
# synchronizers, the Gray pointers and the elastic buffer's write side, and
# so the whole lane clock domain.
CLOCK_GATE_EXCEPT_reacq_lane := *sync_stage* u_core_reset u_lane_reset u_capture u_elastic/read_gray
CLOCK_GATE_EXCEPT_reacq_top := *sync_stage* u_clock_reset

# Reset ports and test_mode, each with the clock of the registers that it
# clears. Synthesis gates no enable that a register behind an untimed clear
# drives, and the resets reach every clear through the synchronizers' test
# bypass, so for synthesis alone these ports are timed to that clock.
CLOCK_GATE_TIMED_reacq_lane := core_rst_n core_clk lane_rst_n lane_clk test_mode core_clk
CLOCK_GATE_TIMED_reacq_top := core_rst_n core_clk ctl_rst_n ctl_clk test_mode core_clk

# CLOCK MULTIPLEXERS
# Synthesis traces no clock through the kit's multiplexer cell, so it gates
# none of the registers behind the top's test multiplexers. With gating on it
# reads a buffer under the multiplexer's instance name instead, and right
# after synthesis each buffer becomes the multiplexer again, with scan_clk
# and test_mode on its other pins as in the RTL. The count is that of the
# RTL's multiplexers (two roots and four lane clocks).
CLOCK_MUX_RTL := rtl/common/clock_mux.sv
CLOCK_MUX_STAND_IN := tools/clock_mux_synth.sv
CLOCK_MUX_SWAP = tclsh tools/clock_mux_swap.tcl $(1) sg13g2_buf_2 sg13g2_mux2_2 scan_clk test_mode $(2)
CLOCK_MUXES_reacq_top := 6
synthesis_sources = $(if $(filter 1,$(CLOCK_GATING)),$(patsubst $(CLOCK_MUX_RTL),$(CLOCK_MUX_STAND_IN),$(1)),$(1))

# Files of the synthesis step for the stamps of both levels
SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk $(CLOCK_MUX_STAND_IN) tools/clock_mux_swap.tcl

# $(call synthesize,top,sources,liberty,sdc,netlist,reports)
define synthesize
	mkdir -p $(6)
	SYNTH_TOP='$(1)' SYNTH_SOURCES='$(abspath $(call synthesis_sources,$(2)))' SYNTH_LIBERTY='$(3)' \
	SYNTH_LEF='$(TECH_LEF) $(CELL_LEF)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_SDC='$(abspath $(4))' SYNTH_SDC_DIR=/opt/signoff SYNTH_NETLIST='$(abspath $(5))' \
	SYNTH_REPORTS='$(abspath $(6))' SYNTH_STAGES='$(abspath $(6))/stages' \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_CLOCK_GATE='$(if $(filter 1,$(CLOCK_GATING)),$(CLOCK_GATE))' SYNTH_CLOCK_GATE_BITS='$(CLOCK_GATE_BITS)' \
	SYNTH_CLOCK_GATE_EXCEPT='$(CLOCK_GATE_EXCEPT_$(1))' SYNTH_CLOCK_GATE_TIMED='$(CLOCK_GATE_TIMED_$(1))' \
	$(SYNTH_TOOL) tools/synth.tcl > $(6)/synth.log 2>&1 || { tail -20 $(6)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-040|SEQ-011)\]' $(6)/synth.log
	! grep -E '^Warning: \[SEQ-012\]' $(6)/synth.log
	$(if $(and $(filter 1,$(CLOCK_GATING)),$(CLOCK_MUXES_$(1))),$(call CLOCK_MUX_SWAP,$(5),$(CLOCK_MUXES_$(1))))
endef

# $(call reference,top,sources,liberty,output,removed ports)
define reference
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach port,$(5),--remove-port $(port)) \
	    --threads $(THREADS) -o $(4) $(2) > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

# A lane synthesis whose list of registers never gated holds a name that
# matches none must fail.
.PHONY: synth-gating-cases
synth-gating-cases:
	@mkdir -p $(BUILD)/cases/clock_gating
	@for case in tests/cases/clock_gating/*.txt; do \
	    name=$$(basename $$case .txt); folder=$(BUILD)/cases/clock_gating/$$name; \
	    if $(MAKE) --no-print-directory BUILD=$$folder THREADS=$(THREADS) CLOCK_GATING=1 \
	        CLOCK_GATE_EXCEPT_$(LANE)="$(CLOCK_GATE_EXCEPT_$(LANE)) $$(cat $$case)" synth > $$folder.log 2>&1; then \
	        echo "$$case: synthesis passed a bad input"; exit 1; \
	    fi; \
	    grep -m1 'SEQ-012' $$folder/$(LANE)/synth/synth.log || { echo "$$case: no failure on the name"; exit 1; }; \
	done

# A netlist in which synthesis lost one stand-in of the top's multiplexers
# must fail the swap.
.PHONY: clock-mux-cases
clock-mux-cases:
	@mkdir -p $(BUILD)/cases/clock_gating
	@for case in tests/cases/clock_gating/*.v; do \
	    copy=$(BUILD)/cases/clock_gating/$$(basename $$case); cp $$case $$copy; \
	    if $(call CLOCK_MUX_SWAP,$$copy,$(CLOCK_MUXES_$(TOP))) > $$copy.log 2>&1; then \
	        echo "$$case: the swap passed a bad input"; exit 1; \
	    fi; \
	    grep -m1 FAIL $$copy.log || { echo "$$case: no failure named"; exit 1; }; \
	done

# LAYOUT
LAYOUT_TOOL := laypnr

# Options of the layout tool's own that the top's stages take
# (tools/layout_hooks.tcl); the lane's stages read none.
TOP_LAYOUT_HOOKS := tools/layout_hooks.tcl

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
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@CLOCK_GATES@|$(if $(filter 1,$(CLOCK_GATING)),as_enables,as_cells)|' \
	    $(or $(5),tools/equivalence.yaml) > $(1)/job.yaml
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
