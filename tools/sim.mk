SIM_TOOL ?= poppy

# Every simulation runs in four states, on two threads at most. Registers
# start at X unless the testbench sets them.
SIM_THREADS ?= 2
SIM_FLAGS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --error-exit 1 --timescale 1ns/1ps

# Gate-level runs drop the cells' specify blocks, because the kit's path
# delays are zero and its timing checks would only add notifier noise.
SIM_NETLIST_FLAGS := -nospecify

# $(call simulation,file list,top,seed,extra options,log)
define simulation
	$(SIM_TOOL) sim $(SIM_FLAGS) -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1
endef

# Cell and SRAM models of the kit, read where they lie. A -v file gives
# modules that are never taken as tops.
SIM_LIBRARY_OPTION := -v

# RTL runs drop the timing checks of the SRAM models, whose zero-delay
# clock and data edges meet in one time step and would only raise notifiers.
SIM_RTL_FLAGS := -notimingchecks

SIM_DEFINE := -D

# $(call simulation_activity,file list,tops,seed,extra options,log,activity file,scope,from)
# Writes the toggle counts of the nets below one scope as SAIF, from a time
# in ps to the end of the run.
define simulation_activity
	$(SIM_TOOL) sim $(SIM_FLAGS) -f $(1) $(foreach top,$(2),--top $(top)) --seed $(3) --activity $(6) --activity-scope $(7) --activity-from $(8) $(4) > $(5) 2>&1
endef

# $(call random_start,seed,module): every register and memory of the module
# starts from a random two-state value drawn from the seed.
random_start = --two-state=random:$(1) --two-state-module $(2)

# $(call random_cell_start,seed): a netlist's cell state tables start from
# random values drawn from the seed, which runs far faster than a two-state
# start of the whole netlist.
random_cell_start = -initreg random:$(1)
