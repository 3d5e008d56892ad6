.PHONY: package scan-list scan-list-cases package-cases

VERSION ?= 1.5
RUN ?= local
PACKAGE_DIR ?= $(BUILD)/package
PACKAGE_PYTHON ?= $(or $(PYTHON_EXE),python3)
SCAN_LIST_DIR := $(PACKAGE_DIR)/scan
PACKAGE_CORNERS := slow typ fast

# SCAN CHAIN LIST
# The chains of each level's final netlist, with the functional clock of
# their flip-flops traced back to a port. The top takes the lane's netlist
# into its four lane instances.
scan-list: $(LANE_FINAL).v $(TOP_FINAL).v
	@mkdir -p $(SCAN_LIST_DIR)
	@tclsh tests/scan/scan_chains.tcl -list $(SCAN_LIST_DIR)/$(LANE).txt $(SCAN_LIST_DIR)/$(LANE).table $(LANE) \
	    $(LANE_FINAL).v > $(SCAN_LIST_DIR)/$(LANE).log || { cat $(SCAN_LIST_DIR)/$(LANE).log; exit 1; }
	@tclsh tests/scan/scan_chains.tcl -list $(SCAN_LIST_DIR)/$(TOP).txt $(SCAN_LIST_DIR)/$(TOP).table $(TOP) \
	    $(TOP_FINAL).v $(LANE_FINAL).v > $(SCAN_LIST_DIR)/$(TOP).log || { cat $(SCAN_LIST_DIR)/$(TOP).log; exit 1; }
	@for level in $(LANE) $(TOP); do echo "$$level:"; sed 's/^/    /' $(SCAN_LIST_DIR)/$$level.txt; done

# Each case changes a copy of the final netlist of the level that its name
# begins with. The trace must then fail on a clock, except for a case named
# *_mixed_*, which must pass and list a chain as mixed.
scan-list-cases: $(LANE_FINAL).v $(TOP_FINAL).v
	@for case in tests/cases/scan_list/*.tcl; do \
	    name=$$(basename $$case .tcl); copy=$(SCAN_LIST_DIR)/case_$$name; mkdir -p $$copy; \
	    case $$name in \
	        lane_*) netlist=$(LANE_FINAL).v; level=$(LANE); others= ;; \
	        top_*) netlist=$(TOP_FINAL).v; level=$(TOP); others=$(LANE_FINAL).v ;; \
	        *) echo "$$case: no level in its name"; exit 1 ;; \
	    esac; \
	    tclsh tests/scan/scan_case.tcl $$case $$netlist $$copy/netlist.v || exit 1; \
	    if tclsh tests/scan/scan_chains.tcl -list $$copy/chains.txt $$copy/table.txt $$level $$copy/netlist.v $$others \
	        > $$copy/trace.log; then \
	        case $$name in \
	            *_mixed_*) echo "$$name:"; grep -h 'mixed' $$copy/chains.txt \
	                || { echo "$$case: no chain listed as mixed"; exit 1; } ;; \
	            *) echo "$$case: the trace passed a bad input"; exit 1 ;; \
	        esac; \
	    else \
	        case $$name in \
	            *_mixed_*) echo "$$case: the trace failed on a mixed chain"; tail -3 $$copy/trace.log; exit 1 ;; \
	        esac; \
	        echo "$$name:"; grep '^FAIL scan clock:' $$copy/trace.log \
	            || { echo "$$case: no failure on a clock"; tail -3 $$copy/trace.log; exit 1; }; \
	    fi; \
	done

# HAND-OFF PACKAGE
# One folder a level, from the final layout, its views and the sign-off
# run's own parasitics and power figures. The sign-off run must already have
# been made on this layout, since nothing here runs it.
# $(call package_views,level,views folder)
package_views = --file $(1).lef $(2)/$(1).lef 'views of the database after the $(3)' \
	$(foreach corner,$(PACKAGE_CORNERS),--file $(1)_$(corner).lib $(2)/$(1)_$(corner).lib \
	    'views of the database after the $(3) at the $(corner) corner')

# $(call package_sdc,files)
PACKAGE_SDC_NOTE ?= constraints of the commit with the reset patch
package_sdc = $(foreach file,$(1),--file $(file) $(SDC_DIR)/$(file) '$(PACKAGE_SDC_NOTE)')

LANE_PACKAGE_FILES = \
	--file $(LANE).gds $(LANE_FINAL).gds "GDS streamed from the spare insertion's DEF" \
	$(call package_views,$(LANE),$(LANE_HANDOFF),spare insertion) \
	--file $(LANE).v $(LANE_FINAL).v 'netlist of the spare insertion' \
	$(call package_sdc,$(LANE).func.sdc $(LANE).shift.sdc) \
	--file $(LANE).scan_chains.txt $(SCAN_LIST_DIR)/$(LANE).txt 'scan chains traced in the final netlist' \
	--file $(LANE).spares.tsv $(SPARE_CHECK_DIR)/$(LANE)_spares.tsv 'spare cells listed by the spare check' \
	--file $(LANE).base_layers.txt $(BASE_REPORTS)/$(LANE).digest 'digest of the base layers of the GDS'

TOP_PACKAGE_FILES ?= \
	--file $(TOP).gds $(TOP_FINAL).gds "GDS streamed from the metal change's DEF, the lane's GDS merged in" \
	$(call package_views,$(TOP),$(TOP_HANDOFF),metal change) \
	--file $(TOP).v $(TOP_FINAL).v 'netlist of the metal change' \
	$(call package_sdc,$(TOP).func.sdc $(TOP).shift.sdc $(TOP).func.flat.sdc $(TOP).shift.flat.sdc) \
	--file $(TOP).scan_chains.txt $(SCAN_LIST_DIR)/$(TOP).txt 'scan chains traced in the final netlists of both levels' \
	--file $(TOP).spares.tsv $(METAL_SPARE_CHECK_DIR)/$(TOP)_spares.tsv 'spare cells listed by the spare check of the metal change' \
	--file $(TOP).base_layers.txt $(BASE_REPORTS)/$(TOP).digest 'digest of the base layers of the 1.4 GDS, which the GDS compare holds equal at 1.5' \
	--file $(TOP).metal_changes.tsv $(METAL_CHANGES) 'pins moved by the metal change, which redraws Metal1, Via1, Metal2, Via2 and Metal3 only' \
	--file $(TOP).spares_used.tsv $(METAL_TOP)/spares_used.tsv 'spare cells that the metal change connects, with their pins' \
	--file $(TOP).metal_nets.txt $(METAL_TOP)/compare.txt 'nets that the metal change reroutes, held to the 1.4 DEF' \
	--file $(TOP).gds_compare.txt $(GDS_COMPARE_DIR)/$(TOP).txt 'layer digests of the GDS, held layers and base layers equal to 1.4'

PACKAGE_COMMON = --version '$(VERSION)' --run '$(RUN)'

PACKAGE_CHECKS ?= scan-list spare-check spare-check-metal gds-compare base-layers-digest
package: $(PACKAGE_CHECKS) $(LANE_FINAL).gds $(LANE_HANDOFF)/$(LANE).lef $(TOP_FINAL).gds $(TOP_HANDOFF)/$(TOP).lef
	@$(PACKAGE_PYTHON) scripts/package.py --level $(LANE) --out $(PACKAGE_DIR)/$(LANE) --signoff $(SIGNOFF_LANE_OUT) \
	    $(PACKAGE_COMMON) $(LANE_PACKAGE_FILES)
	@$(PACKAGE_PYTHON) scripts/package.py --level $(TOP) --out $(PACKAGE_DIR)/$(TOP) --signoff $(SIGNOFF_TOP_OUT) \
	    --block $(LANE) $(PACKAGE_COMMON) $(TOP_PACKAGE_FILES)

# Each case edits a copy of the lane's sign-off report, and packaging the
# lane against it must fail.
package-cases: scan-list spare-check base-layers-digest $(LANE_FINAL).gds $(LANE_HANDOFF)/$(LANE).lef
	@for case in tests/cases/package/*.sed; do \
	    name=$$(basename $$case .sed); copy=$(PACKAGE_DIR)/case_$$name; \
	    rm -rf $$copy && mkdir -p $$copy/signoff || exit 1; \
	    for folder in parasitics ir; do ln -s $(abspath $(SIGNOFF_LANE_OUT))/$$folder $$copy/signoff/$$folder; done; \
	    sed -f $$case $(SIGNOFF_LANE_OUT)/report.json > $$copy/signoff/report.json || exit 1; \
	    if $(PACKAGE_PYTHON) scripts/package.py --level $(LANE) --out $$copy/$(LANE) --signoff $$copy/signoff \
	        $(PACKAGE_COMMON) $(LANE_PACKAGE_FILES) > $$copy/package.log 2>&1; then \
	        echo "$$case: packaging passed a bad report"; exit 1; \
	    fi; \
	    echo "$$name:"; grep '^FAIL package:' $$copy/package.log || { echo "$$case: no failure"; tail -3 $$copy/package.log; exit 1; }; \
	done
