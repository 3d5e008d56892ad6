.PHONY: bench-precision

# BENCH PRECISION
# The top testbench's lane run at the grade's period, built by the sign-off's
# simulator at a precision of 1 ps and of 10 fs, with a probe that prints
# lane 0's period and the phase of its edges after core_clk. It records the
# drift and judges nothing: each run must only reach the bench's verdict.
PRECISION_DIR := $(BUILD)/bench_precision
PRECISION_PERIOD ?= 7.142
PRECISION_SCALES := 1ps 10fs
PRECISION_THREADS ?= 4
PRECISION_SOURCES = $(call metal_top_rtl,$(SHIPPED_SRC)) \
    $(abspath model/reacq_model_pkg.sv tb/reacq_tb.sv tests/precision/lane_phase_probe.sv tests/precision/probe_top.sv)

bench-precision: $(SHIPPED_SRC)/applied
	@for scale in $(PRECISION_SCALES); do \
	    folder=$(PRECISION_DIR)/$$scale; rm -rf $$folder && mkdir -p $$folder; \
	    $(VERILATOR) --binary -j $(PRECISION_THREADS) --timescale 1ns/$$scale -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	        --top-module probe_top -o bench --Mdir $$folder/obj -I$(CURDIR)/tb $(addprefix -v ,$(SIM_MODELS)) $(PRECISION_SOURCES) \
	        > $$folder/build.log 2>&1 || { tail -20 $$folder/build.log; echo "FAIL: build at 1ns/$$scale"; exit 1; }; \
	    $$folder/obj/bench +verilator+seed+1 +test=lanes +period_ns=$(PRECISION_PERIOD) > $$folder/lanes.log 2>&1; \
	    echo "1ns/$$scale, core period $(PRECISION_PERIOD) ns:"; \
	    grep -E '^(PROBE|BENCH)' $$folder/lanes.log | sed 's/^/    /'; \
	    grep -q -E '^BENCH (PASS|FAIL)' $$folder/lanes.log || { echo "FAIL: no verdict at 1ns/$$scale"; exit 1; }; \
	done
