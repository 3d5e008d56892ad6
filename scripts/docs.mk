.PHONY: pin-table pin-table-cases handover-trace

DOCS_DIR ?= $(BUILD)/docs
DOCS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# PIN TABLE
# The integration notes' pin table, from the top's LEF as the hand-off views
# hold it and the top's functional constraints. Run after make top-handoff.
PIN_TABLE_LEF ?= $(TOP_HANDOFF)/$(TOP).lef
PIN_TABLE_SDC ?= $(SDC_DIR)/$(TOP).func.sdc
pin_table = $(DOCS_PYTHON) scripts/pin_table.py --macro $(TOP) --sdc $(PIN_TABLE_SDC)

pin-table:
	@mkdir -p $(DOCS_DIR)
	$(pin_table) --lef $(PIN_TABLE_LEF) --out doc/pins.rst > $(DOCS_DIR)/pin_table.log 2>&1 || { cat $(DOCS_DIR)/pin_table.log; exit 1; }
	@grep -E '^(PASS|FAIL|[a-z]+:) ' $(DOCS_DIR)/pin_table.log

# Each case adds a LEF or an SDC file to the real inputs, and the script must
# fail on the item that the case's file name begins with.
pin-table-cases:
	@mkdir -p $(DOCS_DIR)/cases/pin_table
	@failed=0; \
	for case in tests/cases/pin_table/*; do \
	    name=$$(basename $$case); name=$${name%.*}; item=$${name%%_*}; log=$(DOCS_DIR)/cases/pin_table/$$name.log; \
	    case $$case in \
	        *.lef) extra="--lef $$case --sdc $(PIN_TABLE_SDC)";; \
	        *.sdc) extra="--sdc $(PIN_TABLE_SDC) --sdc $$case";; \
	        *) echo "$$case: neither a LEF nor an SDC file"; failed=1; continue;; \
	    esac; \
	    if $(DOCS_PYTHON) scripts/pin_table.py --macro $(TOP) --lef $(PIN_TABLE_LEF) $$extra > $$log 2>&1; then \
	        echo "$$case: the pin table passed a bad input"; failed=1; \
	    elif ! grep -m1 "^FAIL $$item:" $$log; then \
	        echo "$$case: no failure of $$item"; tail -5 $$log; failed=1; \
	    fi; \
	done; \
	exit $$failed

# HANDOVER TRACE
# The port signals of the handover, cycle by cycle, for the example in the
# integration notes: one record with a credit in hand and an epoch strobe in
# flight, and one that waits for its credit.
HANDOVER_TRACE_DIR ?= $(DOCS_DIR)/handover

handover-trace:
	$(call file_list,$(HANDOVER_TRACE_DIR)/top.f,$(RESET_RTL) $(abspath tests/handover/handover_trace_tb.sv))
	$(call run_check,$(HANDOVER_TRACE_DIR)/top.f,handover_trace_tb,$(HANDOVER_TRACE_DIR)/credit.log,$(SIM_RTL_FLAGS))
	$(call run_check,$(HANDOVER_TRACE_DIR)/top.f,handover_trace_tb,$(HANDOVER_TRACE_DIR)/wait.log,$(SIM_RTL_FLAGS) +late_credit)

# The committed table must equal the one that the current views give. The
# case is a table with one pin moved, which must fail.
PIN_TABLE_DOC ?= doc/pins.rst
.PHONY: pin-table-current pin-table-current-cases
pin-table-current:
	@mkdir -p $(DOCS_DIR)
	$(pin_table) --lef $(PIN_TABLE_LEF) --out $(DOCS_DIR)/pins.rst > $(DOCS_DIR)/pin_table_current.log 2>&1 || { cat $(DOCS_DIR)/pin_table_current.log; exit 1; }
	@diff -q $(PIN_TABLE_DOC) $(DOCS_DIR)/pins.rst > /dev/null || { diff $(PIN_TABLE_DOC) $(DOCS_DIR)/pins.rst | head -20; echo "FAIL: $(PIN_TABLE_DOC) differs from the views; run make pin-table"; exit 1; }
	@echo "PASS: $(PIN_TABLE_DOC) equals the table of the current views"

pin-table-current-cases:
	@for case in tests/cases/pin_table_current/*.sed; do \
	    mkdir -p $(DOCS_DIR)/cases; copy=$(DOCS_DIR)/cases/$$(basename $$case .sed).rst; \
	    sed -f $$case doc/pins.rst > $$copy; \
	    if cmp -s $$copy doc/pins.rst; then echo "$$case: changes nothing"; exit 1; fi; \
	    if $(MAKE) --no-print-directory pin-table-current PIN_TABLE_DOC=$$copy > $$copy.log 2>&1; then \
	        echo "$$case: a stale table passed"; exit 1; fi; \
	    grep '^FAIL' $$copy.log; \
	done
