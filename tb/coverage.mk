# LINE AND BRANCH COVERAGE
# Verilator's line coverage also counts the arms of each if, ?: and case.
COVERAGE_BUILD ?= build/coverage
COVERAGE_DESIGN ?= design.json
COVERAGE_MIN ?= 90
COVERAGE_TIMEOUT ?= 60
COVERAGE_JOBS ?= 3

COVERAGE_SOURCES := $(wildcard tb/cells/*.sv $(shell jq -r '.files[], .bench.files[]' $(COVERAGE_DESIGN) 2>/dev/null))
COVERAGE_RUN_COUNT := $(shell jq '.bench.plusargs | length' $(COVERAGE_DESIGN) 2>/dev/null)
COVERAGE_DATA := $(foreach run,$(if $(COVERAGE_RUN_COUNT),$(shell seq 0 $$(($(COVERAGE_RUN_COUNT) - 1)))),$(COVERAGE_BUILD)/runs/$(run).dat)

.PHONY: coverage coverage-runs

# BUILD
$(COVERAGE_BUILD)/obj/bench: $(OPEN_BUILD)/fakeram_256x128.v $(COVERAGE_SOURCES)
	$(if $(filter %.sv,$(COVERAGE_SOURCES)),,$(error No bench or RTL files from $(COVERAGE_DESIGN)))
	@mkdir -p $(COVERAGE_BUILD)
	@echo "coverage: verilator build"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --coverage-line \
	    -j $(COVERAGE_JOBS) --Mdir $(COVERAGE_BUILD)/obj --top-module $$(jq -r '.bench.top' $(COVERAGE_DESIGN)) \
	    -o bench $^ > $(COVERAGE_BUILD)/build.log 2>&1 \
	    || (tail -20 $(COVERAGE_BUILD)/build.log; exit 1)

# RUNS
# One target for each entry of the bench list, named by its index. A run's data is kept only
# when its last line is BENCH PASS.
$(COVERAGE_BUILD)/runs/%.dat: $(COVERAGE_BUILD)/obj/bench $(COVERAGE_DESIGN)
	@mkdir -p $(@D)
	@rm -f $@.tmp
	@plusargs="$$(jq -r '.bench.plusargs[$*] // empty' $(COVERAGE_DESIGN))"; \
	period=$$(jq -r '.clocks[0].period_ns' $(COVERAGE_DESIGN)); \
	if [ -z "$$plusargs" ]; then echo "coverage run $*: no entry in $(COVERAGE_DESIGN)"; exit 1; fi; \
	timeout $(COVERAGE_TIMEOUT) $< $$plusargs +period_ns=$$period +verilator+coverage+file+$@.tmp \
	    > $(@D)/$*.log 2>&1; \
	status=$$?; \
	last="$$(grep -v '^- ' $(@D)/$*.log | grep -v '^$$' | tail -1)"; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(@D)/$*.log && [ -s $@.tmp ]; then \
	    mv $@.tmp $@; \
	    echo "coverage run $$plusargs: pass"; \
	else \
	    if [ $$status -eq 124 ]; then \
	        echo "coverage run $$plusargs: FAIL, timed out after $(COVERAGE_TIMEOUT) s"; \
	    else \
	        echo "coverage run $$plusargs: FAIL, exit $$status"; \
	        grep -m1 'BENCH FAIL' $(@D)/$*.log || echo "last line: $$last"; \
	    fi; \
	    rm -f $@.tmp; \
	    exit 1; \
	fi

coverage-runs: $(COVERAGE_DATA)

# MERGE AND COUNT
# Every run starts afresh and is attempted before the target fails, so that one report names
# all failed runs.
coverage:
	@if [ -z "$(COVERAGE_DATA)" ]; then echo "coverage: no bench runs in $(COVERAGE_DESIGN)"; exit 1; fi
	@rm -rf $(COVERAGE_BUILD)/runs $(COVERAGE_BUILD)/merged.dat $(COVERAGE_BUILD)/uncovered.txt
	@$(MAKE) --no-print-directory -k -j $(COVERAGE_JOBS) coverage-runs \
	    || { echo "coverage: FAIL, a bench run did not pass"; exit 1; }
	@verilator_coverage --write $(COVERAGE_BUILD)/merged.dat $(COVERAGE_DATA) > $(COVERAGE_BUILD)/merge.log 2>&1 \
	    || { cat $(COVERAGE_BUILD)/merge.log; exit 1; }
	@COVERAGE_FILE=$(COVERAGE_BUILD)/merged.dat COVERAGE_MIN=$(COVERAGE_MIN) PARTITION=sat_slice \
	    RTL_FILES="$(filter rtl/%,$(COVERAGE_SOURCES))" UNCOVERED=$(COVERAGE_BUILD)/uncovered.txt \
	    tclsh scripts/coverage_count.tcl
