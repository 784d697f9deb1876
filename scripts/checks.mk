# OWN CHECKS
# What the sign-off command does not measure: scan shift, four-state reset, flat timing across
# both levels, and the layout and clock figures. Each runs on the databases of CHECKS_STAGE
# (final by default, place before routing) and fails when one is missing.
CHECKS_STAGE ?= final
CHECKS_BUILD := build/checks
CHECKS_SLICE_DIR ?= build/sat_slice
CHECKS_NETLIST = $(CHECKS_BUILD)/netlist/$(1)_$(CHECKS_STAGE).v
CHECKS_MODELS := $(CHECKS_BUILD)/cells.v
CHECKS_RTL := $(wildcard $(shell jq -r '.files[]' design.json))
CHECKS_OPENROAD := openroad -no_init -no_splash -exit

# Placed netlists have no parasitics and no clock tree, and those after the tree have no
# parasitics until they are routed.
ifneq ($(filter $(CHECKS_STAGE),floorplan pdn global_place place),)
CHECKS_PARASITICS :=
CHECKS_CLOCK_TREE := 0
else ifneq ($(filter $(CHECKS_STAGE),cts global_route),)
CHECKS_PARASITICS :=
CHECKS_CLOCK_TREE := 1
else
CHECKS_PARASITICS = TOP_SPEF=$(CHECKS_BUILD)/netlist/sat_top_$(CHECKS_STAGE).spef SLICE_SPEF=$(CHECKS_BUILD)/netlist/sat_slice_$(CHECKS_STAGE).spef
CHECKS_CLOCK_TREE := 1
endif

.PHONY: own-checks scan-shift reset-sim flat-timing measurements checks-netlists

# Runs every check, then fails if any did.
own-checks:
	@failed=""; \
	for check in scan-shift reset-sim flat-timing measurements; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# NETLISTS
# Written again whenever the database is newer, with the SPEF of a routed one.
checks-netlists:
	@mkdir -p $(CHECKS_BUILD)/netlist
	@for level in sat_slice sat_top; do \
	    database=build/$$level/$(CHECKS_STAGE).odb; \
	    if [ $$level = sat_slice ]; then database=$(CHECKS_SLICE_DIR)/$(CHECKS_STAGE).odb; fi; \
	    netlist=$(CHECKS_BUILD)/netlist/$${level}_$(CHECKS_STAGE).v; \
	    if [ ! -f $$database ]; then echo "MISS no database $$database"; exit 2; fi; \
	    if [ ! -f $$netlist ] || [ $$database -nt $$netlist ]; then \
	        DATABASE=$$database NETLIST=$$netlist $(CHECKS_OPENROAD) scripts/write_netlist.tcl \
	            > $(CHECKS_BUILD)/netlist/$${level}_$(CHECKS_STAGE).log 2>&1 \
	            || { tail -5 $(CHECKS_BUILD)/netlist/$${level}_$(CHECKS_STAGE).log; exit 2; }; \
	    fi; \
	done

$(CHECKS_MODELS): scripts/cell_models.tcl flow/settings.tcl
	@mkdir -p $(CHECKS_BUILD)
	MODELS=$@.tmp yosys -q -c scripts/cell_models.tcl && mv $@.tmp $@

# SCAN SHIFT
scan-shift: checks-netlists $(CHECKS_MODELS)
	TOP_NETLIST=$(call CHECKS_NETLIST,sat_top) SLICE_NETLIST=$(call CHECKS_NETLIST,sat_slice) \
	MODELS=$(CHECKS_MODELS) WORK=$(CHECKS_BUILD)/scan_$(CHECKS_STAGE) \
	    tclsh scripts/scan_shift.tcl

# FOUR-STATE RESET
reset-sim: $(CHECKS_MODELS)
	RTL_FILES="$(CHECKS_RTL)" SLICE_SYNTH=build/sat_slice/synth.v TOP_SYNTH=build/sat_top/synth.v \
	MODELS=$(CHECKS_MODELS) WORK=$(CHECKS_BUILD)/reset \
	    tclsh scripts/reset_sim.tcl

# FLAT TIMING
# One corner a session: setup at the slow corner, hold at the fast one.
flat-timing: checks-netlists
	@mkdir -p $(CHECKS_BUILD)/flat_$(CHECKS_STAGE)
	@failed=0; \
	for corner in SS FF; do \
	    CORNER=$$corner TOP_NETLIST=$(call CHECKS_NETLIST,sat_top) SLICE_NETLIST=$(call CHECKS_NETLIST,sat_slice) \
	    $(CHECKS_PARASITICS) CLOCK_TREE=$(CHECKS_CLOCK_TREE) REPORTS=$(CHECKS_BUILD)/flat_$(CHECKS_STAGE) \
	        timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	        > $(CHECKS_BUILD)/flat_$(CHECKS_STAGE)/$$corner.log 2>&1 || failed=1; \
	    grep -E '^(PASS|MISS|FIGURE|flat)' $(CHECKS_BUILD)/flat_$(CHECKS_STAGE)/$$corner.log \
	        || { echo "MISS no result at $$corner, see $(CHECKS_BUILD)/flat_$(CHECKS_STAGE)/$$corner.log"; failed=1; }; \
	done; \
	exit $$failed

# LAYOUT AND CLOCK FIGURES
measurements:
	@mkdir -p $(CHECKS_BUILD)/measure_$(CHECKS_STAGE)
	@failed=0; \
	for level in sat_slice sat_top; do \
	    LEVEL=$$level DATABASE=build/$$level/$(CHECKS_STAGE).odb \
	        timeout 1800 $(CHECKS_OPENROAD) scripts/measure_layout.tcl \
	        > $(CHECKS_BUILD)/measure_$(CHECKS_STAGE)/$${level}_layout.log 2>&1 || failed=1; \
	    grep -E '^(PASS|MISS|FIGURE|measure)' $(CHECKS_BUILD)/measure_$(CHECKS_STAGE)/$${level}_layout.log \
	        || { echo "MISS no result, see $(CHECKS_BUILD)/measure_$(CHECKS_STAGE)/$${level}_layout.log"; failed=1; }; \
	    for corner in SS FF; do \
	        LEVEL=$$level DATABASE=build/$$level/$(CHECKS_STAGE).odb CORNER=$$corner SLICE_BUILD=build/sat_slice \
	            timeout 3600 $(CHECKS_OPENROAD) scripts/measure_clocks.tcl \
	            > $(CHECKS_BUILD)/measure_$(CHECKS_STAGE)/$${level}_clocks_$$corner.log 2>&1 || failed=1; \
	        grep -E '^(PASS|MISS|FIGURE|measure)' $(CHECKS_BUILD)/measure_$(CHECKS_STAGE)/$${level}_clocks_$$corner.log \
	            || { echo "MISS no result, see $(CHECKS_BUILD)/measure_$(CHECKS_STAGE)/$${level}_clocks_$$corner.log"; failed=1; }; \
	    done; \
	done; \
	exit $$failed
