# OPEN BEHAVIOUR
# One slice at one packet a cycle of distinct associations, in three
# placements of keys and records. The sign-off bench has no run to spare
# for it, and its workload run measures the same rate as the figure
# one_slice_packets_per_kcycle.

OPEN_BUILD ?= build/bench_open
OPEN_TESTS := one_slice
OPEN_JOBS ?= 1
KIT_FAKERAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
OPEN_SOURCES := $(wildcard tb/cells/*.sv rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv) tb/sat_ref_model.sv tb/sat_tb.sv

.PHONY: bench-open

# The kit's model ORs each write into the old word, so the copy writes the word alone
$(OPEN_BUILD)/fakeram_256x128.v: $(KIT_FAKERAM)
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $< > $@
	@grep -q 'mem\[addr_in\] <= (wd_in);' $@ || (echo "fakeram write not corrected"; rm -f $@; exit 1)

$(OPEN_BUILD)/obj/bench: $(OPEN_BUILD)/fakeram_256x128.v $(OPEN_SOURCES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(OPEN_JOBS) \
	    --Mdir $(OPEN_BUILD)/obj --top-module sat_tb -o bench $^ > $(OPEN_BUILD)/build.log 2>&1 \
	    || (tail -20 $(OPEN_BUILD)/build.log; exit 1)

bench-open: $(OPEN_BUILD)/obj/bench
	@status=0; \
	for test in $(OPEN_TESTS); do \
	    timeout 60 $(OPEN_BUILD)/obj/bench +test=$$test +period_ns=1.0667 > $(OPEN_BUILD)/$$test.log 2>&1; \
	    if [ "$$(grep -v '^- ' $(OPEN_BUILD)/$$test.log | grep -v '^$$' | tail -1)" = "BENCH PASS" ]; then \
	        echo "$$test: pass"; \
	    else \
	        echo "$$test: FAIL"; \
	        grep -m1 'BENCH FAIL' $(OPEN_BUILD)/$$test.log; \
	        status=1; \
	    fi; \
	done; \
	exit $$status
