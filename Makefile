LEVEL ?= sat_slice
THREADS ?= 8
CORNERS := SS TT FF

BUILD := build/$(LEVEL)
SLICE_BUILD := build/sat_slice
export LEVEL BUILD SLICE_BUILD THREADS

.PHONY: synth floorplan pdn global_place place cts abstract global_route detail_route eco eco_route route_repair vt_swap skew_eco last_eco final gds views route check-floorplan flow-ci FORCE

# RTL FILES
# From the level's design file where there is one, else every file of the level's folders.
ifeq ($(LEVEL),sat_slice)
DESIGN_FILE := $(wildcard designs/sat_slice.json)
RTL_FOLDERS := rtl/common rtl/slice
else
DESIGN_FILE := $(firstword $(wildcard designs/sat_top.json design.json))
RTL_FOLDERS := rtl/common rtl/slice rtl/top
endif
ifneq ($(DESIGN_FILE),)
RTL_FILES := $(wildcard $(shell jq -r '.files[]' $(DESIGN_FILE)))
else
RTL_FILES := $(wildcard $(addsuffix /*.sv,$(RTL_FOLDERS)))
endif

# STAGE RUNS
# A stage's inputs file holds the hashes of its inputs and settings, and is rewritten only when
# one changes, so a stage reruns on a change of content, not of date alone. The placer's results
# depend on its thread count, so that is a setting of the OpenROAD stages.
define inputs
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@echo "$(LEVEL) $(1)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define openroad
	@echo "$(LEVEL): $(1)"
	@$(3) /usr/bin/time -f "$(LEVEL) $(1): %e s, %M kB" -a -o $(BUILD)/run_times.txt \
	    openroad -no_init -no_splash -exit $(2) > $(BUILD)/$(1).log 2>&1 \
	    || (grep -E '^\[(ERROR|WARNING)|^Error' $(BUILD)/$(1).log | tail -20; exit 1)
endef

COMMON := flow/settings.tcl flow/open.tcl

# SYNTHESIS
$(BUILD)/synth.inputs: flow/synth.tcl flow/settings.tcl $(RTL_FILES) FORCE
	$(if $(RTL_FILES),,$(error No RTL files for $(LEVEL)))
	$(call inputs,$(RTL_FILES))

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	@echo "$(LEVEL): synth"
	@printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl_files.txt
	@/usr/bin/time -f "$(LEVEL) synth: %e s, %M kB" -a -o $(BUILD)/run_times.txt \
	    yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl > /dev/null \
	    || (grep -E 'ERROR' $(BUILD)/synth.log | tail; exit 1)

# FLOORPLAN
ifeq ($(LEVEL),sat_top)
SLICE_VIEWS := $(SLICE_BUILD)/sat_slice.lef $(foreach corner,$(CORNERS),$(SLICE_BUILD)/sat_slice_$(corner).lib)

# The partition's stages hash their thread count, so the top asks for its views with the
# partition's own count (SLICE_THREADS) to reuse a partition built with it.
SLICE_THREADS ?= $(THREADS)

.PHONY: slice-views
slice-views:
	$(MAKE) --no-print-directory LEVEL=sat_slice THREADS=$(SLICE_THREADS) abstract

$(SLICE_VIEWS): slice-views

# The top's GDS takes in the slice's own.
.PHONY: slice-layout
slice-layout:
	$(MAKE) --no-print-directory LEVEL=sat_slice THREADS=$(SLICE_THREADS) gds

$(SLICE_BUILD)/final.gds: slice-layout

# The top's own steps inside the shared stages: the clock tree balanced against the slices'
# insertion delay, the routing capacity at the slices' corners and the GDS merge.
$(BUILD)/cts.inputs: flow/sat_top/cts.tcl
$(BUILD)/global_route.inputs: flow/sat_top/global_route.tcl
$(BUILD)/gds.inputs: flow/sat_top/gds.py $(SLICE_BUILD)/final.gds
endif

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v $(SLICE_VIEWS) flow/$(LEVEL)/floorplan.tcl flow/scan.tcl flow/sdc/$(LEVEL)_func.sdc $(COMMON) FORCE
	$(call inputs,$(THREADS) $(CORNERS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call openroad,floorplan,flow/$(LEVEL)/floorplan.tcl)

# POWER GRID
$(BUILD)/pdn.inputs: $(BUILD)/floorplan.odb flow/$(LEVEL)/pdn.tcl $(COMMON) FORCE
	$(call inputs,$(THREADS) $(CORNERS))

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(call openroad,pdn,flow/$(LEVEL)/pdn.tcl)

# PLACEMENT
$(BUILD)/global_place.inputs: $(BUILD)/pdn.odb flow/global_place.tcl flow/scan.tcl flow/sat_slice/spares.tcl flow/sdc/$(LEVEL)_func.sdc $(COMMON) FORCE
	$(call inputs,$(THREADS) $(CORNERS))

$(BUILD)/global_place.odb: $(BUILD)/global_place.inputs
	$(call openroad,global_place,flow/global_place.tcl)

$(BUILD)/place.inputs: $(BUILD)/global_place.odb flow/place.tcl flow/sdc/$(LEVEL)_func.sdc $(COMMON) FORCE
	$(call inputs,$(THREADS) $(CORNERS))

$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(call openroad,place,flow/place.tcl)

# CLOCK TREE
$(BUILD)/cts.inputs: $(BUILD)/place.odb flow/cts.tcl flow/report.tcl flow/sdc/$(LEVEL)_func.sdc $(COMMON) FORCE
	$(call inputs,$(THREADS) $(CORNERS))

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call openroad,cts,flow/cts.tcl)

# GLOBAL ROUTE
# Both levels route from their clock trees. ROUTE_FROM=place measures a level's routing
# capacity from placement alone.
ROUTE_FROM ?= cts

$(BUILD)/global_route.inputs: $(BUILD)/$(ROUTE_FROM).odb flow/global_route.tcl flow/report.tcl flow/sdc/$(LEVEL)_func.sdc $(COMMON) FORCE
	$(call inputs,$(THREADS) $(CORNERS) $(ROUTE_FROM))

$(BUILD)/global_route.odb: $(BUILD)/global_route.inputs
	$(call openroad,global_route,flow/global_route.tcl,ROUTE_FROM=$(ROUTE_FROM))

# DETAILED ROUTE
# The router has a thread count of its own (ROUTE_THREADS), since it takes most of a level's
# run time and most of the machine's memory, and runs beside other levels' earlier stages.
ROUTE_THREADS ?= $(THREADS)

$(BUILD)/detail_route.inputs: $(BUILD)/global_route.odb flow/detail_route.tcl flow/sdc/$(LEVEL)_func.sdc $(COMMON) FORCE
	$(call inputs,$(ROUTE_THREADS) $(CORNERS))

$(BUILD)/detail_route.odb: $(BUILD)/detail_route.inputs
	$(call openroad,detail_route,flow/detail_route.tcl,THREADS=$(ROUTE_THREADS))

# TIMING ECO
# Setup, hold and slew repair on the routed database and its extracted parasitics, with only
# the new and changed cells placed and new guides for their nets (eco), then a detailed route
# of every signal net from the guides in a session of its own (eco_route).
$(BUILD)/eco.inputs: $(BUILD)/detail_route.odb flow/eco.tcl flow/report.tcl flow/sdc/$(LEVEL)_func.sdc $(COMMON) FORCE
	$(call inputs,$(ROUTE_THREADS) $(CORNERS))

$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	$(call openroad,eco,flow/eco.tcl,THREADS=$(ROUTE_THREADS))

$(BUILD)/eco_route.inputs: $(BUILD)/eco.odb flow/eco_route.tcl flow/report.tcl flow/sdc/$(LEVEL)_func.sdc $(COMMON) FORCE
	$(call inputs,$(ROUTE_THREADS) $(CORNERS))

$(BUILD)/eco_route.odb: $(BUILD)/eco_route.inputs
	$(call openroad,eco_route,flow/eco_route.tcl,THREADS=$(ROUTE_THREADS))

# ROUTE REPAIR
# The nets in the ECO route's violations are routed again on the routed database. Not yet in
# the default flow: its first run, on the layout of 0ce8386, had 2,841 violations after its
# initial pass and was still in its first optimization pass after 44 minutes, where it was
# stopped (slice-route-repair-1). FINAL_FROM=route_repair takes it in.
$(BUILD)/route_repair.inputs: $(BUILD)/eco_route.odb flow/route_repair.tcl flow/report.tcl flow/sdc/$(LEVEL)_func.sdc $(COMMON) FORCE
	$(call inputs,$(ROUTE_THREADS) $(CORNERS))

$(BUILD)/route_repair.odb: $(BUILD)/route_repair.inputs
	$(call openroad,route_repair,flow/route_repair.tcl,THREADS=$(ROUTE_THREADS))

# CLOCK SKEW ECO
# A delay buffer on the clock pin of each register whose setup the ECO route leaves short and
# whose other paths have room, placed in a free site near it, hold buffers on setup paths made
# faster where hold allows, and a route of the nets that these touch. The partition's only.
$(BUILD)/skew_eco.inputs: $(BUILD)/eco_route.odb flow/skew_eco.tcl flow/eco_droute.tcl flow/eco_stage.sh $(wildcard flow/$(LEVEL)/eco_unroute.txt) flow/report.tcl flow/sdc/$(LEVEL)_func.sdc $(COMMON) FORCE
	$(call inputs,$(ROUTE_THREADS) $(CORNERS))

$(BUILD)/skew_eco.odb: $(BUILD)/skew_eco.inputs
	@echo "$(LEVEL): skew_eco"
	@THREADS=$(ROUTE_THREADS) flow/eco_stage.sh skew_eco flow/skew_eco.tcl

# THRESHOLD VOLTAGE ECO
# Flavour swaps on the routed database for the last setup and hold misses, after the ECO route
# at both levels. No wire changes, so that database's parasitics serve. The partition of fcc2477
# left its ECO route 9.5 ps short of setup at SS at 10 endpoints (slice-eco-route-9), within
# reach of the swaps; VT_FROM=skew_eco takes the clock skew ECO in, as the partition of cd19a67
# needed at -35.9 ps (slice-eco-route-8, slice-skew-eco-1).
VT_FROM ?= eco_route

$(BUILD)/vt_swap.inputs: $(BUILD)/$(VT_FROM).odb flow/vt_swap.tcl flow/vt_apply.tcl flow/report.tcl flow/sdc/$(LEVEL)_func.sdc $(COMMON) FORCE
	$(call inputs,$(THREADS) $(CORNERS) $(VT_FROM))

$(BUILD)/vt_swap.odb: $(BUILD)/vt_swap.inputs
	$(call openroad,vt_swap,flow/vt_swap.tcl,VT_FROM=$(VT_FROM))
	$(call openroad,vt_apply,flow/vt_apply.tcl,VT_FROM=$(VT_FROM))

# LAST TIMING ECO
# Delay buffers for the last hold misses and stronger buffers and inverters for the last setup
# misses, with a route of the nets that they touch. The partition's only.
$(BUILD)/last_eco.inputs: $(BUILD)/vt_swap.odb flow/last_eco.tcl flow/eco_droute.tcl flow/eco_stage.sh $(wildcard flow/$(LEVEL)/eco_unroute.txt) flow/report.tcl flow/sdc/$(LEVEL)_func.sdc $(COMMON) FORCE
	$(call inputs,$(ROUTE_THREADS) $(CORNERS) $(VT_FROM))

$(BUILD)/last_eco.odb: $(BUILD)/last_eco.inputs
	@echo "$(LEVEL): last_eco"
	@THREADS=$(ROUTE_THREADS) VT_FROM=$(VT_FROM) flow/eco_stage.sh last_eco flow/last_eco.tcl

# The routed database that the final stage fills: the partition's after its last timing ECO, the
# top's after its threshold voltage ECO.
FINAL_FROM ?= $(if $(filter sat_slice,$(LEVEL)),last_eco,vt_swap)

# FILL, NETLIST AND PARASITICS
# The final stage also writes the DEF, the netlist without physical cells, the extracted SPEF
# of each corner and the SDC as read.
FINAL_VIEWS := $(BUILD)/final.def $(BUILD)/$(LEVEL).v $(BUILD)/$(LEVEL).sdc $(foreach corner,$(CORNERS),$(BUILD)/$(LEVEL)_$(corner).spef)

$(BUILD)/final.inputs: $(BUILD)/$(FINAL_FROM).odb flow/final.tcl flow/report.tcl flow/sdc/$(LEVEL)_func.sdc $(COMMON) FORCE
	$(call inputs,$(THREADS) $(CORNERS) $(FINAL_FROM))

$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(call openroad,final,flow/final.tcl,FINAL_FROM=$(FINAL_FROM))

$(FINAL_VIEWS): $(BUILD)/final.odb

# GDS
# The routed DEF merged with the kit's cell layouts.
$(BUILD)/gds.inputs: $(BUILD)/final.def flow/gds.py FORCE
	$(call inputs,)

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	@echo "$(LEVEL): gds"
	@/usr/bin/time -f "$(LEVEL) gds: %e s, %M kB" -a -o $(BUILD)/run_times.txt \
	    $(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $(BUILD)/final.tmp.gds > $(BUILD)/gds.log 2>&1 \
	    || (tail -20 $(BUILD)/gds.log; exit 1)
	@mv $(BUILD)/final.tmp.gds $(BUILD)/final.gds

# PARTITION ABSTRACT
# One session for each corner, so that each view has its own corner's delays. The views come
# from the final database once it exists, and from placement before that.
ABSTRACT_FROM ?= $(if $(wildcard $(BUILD)/final.odb),final,place)
ABSTRACT_INPUTS := $(BUILD)/$(ABSTRACT_FROM).odb $(if $(filter final,$(ABSTRACT_FROM)),$(foreach corner,$(CORNERS),$(BUILD)/sat_slice_$(corner).spef))

$(BUILD)/abstract.inputs: $(ABSTRACT_INPUTS) flow/abstract.tcl flow/sdc/sat_slice_func.sdc $(COMMON) FORCE
	$(call inputs,$(THREADS) $(CORNERS) $(ABSTRACT_FROM))

$(BUILD)/sat_slice_%.lib: $(BUILD)/abstract.inputs
	$(call openroad,abstract_$*,flow/abstract.tcl,CORNER=$* ABSTRACT_FROM=$(ABSTRACT_FROM))

# The slow corner's session also writes the LEF and the pin order.
$(BUILD)/sat_slice.lef $(BUILD)/sat_slice_pins.txt: $(BUILD)/sat_slice_SS.lib

# TARGETS
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb
abstract: $(BUILD)/sat_slice.lef $(BUILD)/sat_slice_pins.txt $(foreach corner,$(CORNERS),$(BUILD)/sat_slice_$(corner).lib)
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco.odb
eco_route: $(BUILD)/eco_route.odb
route_repair: $(BUILD)/route_repair.odb
vt_swap: $(BUILD)/vt_swap.odb
skew_eco: $(BUILD)/skew_eco.odb
last_eco: $(BUILD)/last_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# The hand-off views of the routed partition: abstract and pin order, Liberty for each corner,
# netlist, SPEF for each corner and SDC.
views: $(FINAL_VIEWS)
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) ABSTRACT_FROM=final abstract

route: gds views

check-floorplan: $(BUILD)/place.odb scripts/check_floorplan.tcl
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The partition through global placement. It stops on an SDC name that matches nothing, an
# unconstrained endpoint, an illegal macro or an open supply.
flow-ci:
	$(MAKE) --no-print-directory LEVEL=sat_slice global_place

FORCE:

# CI
# The README's test command. signoff exits non-zero only on a failure that signoff/pending does
# not list.
SIGNOFF_CORES ?= 8
SIGNOFF_RUN := signoff run -j $(SIGNOFF_CORES)

.PHONY: ci ci-function ci-eco ci-mutants ci-early ci-floorplan pictures

ci: ci-function ci-eco ci-mutants ci-early ci-floorplan coverage

ci-function:
	$(SIGNOFF_RUN) signoff/sat_slice.toml --only lock,design,bench --out build/ci/sat_slice_function
	$(SIGNOFF_RUN) signoff/sat_top.toml --only lock,design,bench --out build/ci/sat_top_function

# The ECO's patched copy passes the bench with the ECO's rule.
ci-eco: eco-source
	$(SIGNOFF_RUN) signoff/sat_slice_eco.toml --only lock,design,bench --out build/ci/sat_slice_eco_function
	$(SIGNOFF_RUN) signoff/sat_top_eco.toml --only lock,design,bench --out build/ci/sat_top_eco_function

ci-mutants:
	$(SIGNOFF_RUN) signoff/sat_slice.toml --only mutants --out build/ci/sat_slice_mutants
	$(SIGNOFF_RUN) signoff/sat_top.toml --only mutants --out build/ci/sat_top_mutants

ci-early: flow-ci
	$(SIGNOFF_RUN) signoff/sat_slice.toml --early build/sat_slice/global_place.odb --out build/ci/sat_slice_early
	$(MAKE) --no-print-directory LEVEL=sat_top synth
	$(SIGNOFF_RUN) signoff/sat_top.toml --early build/sat_top/synth.v --out build/ci/sat_top_early

ci-floorplan: flow-ci
	LEVEL=sat_slice BUILD=build/sat_slice DATABASE=build/sat_slice/global_place.odb \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# SIGN-OFF
# Every level from its sources to GDS, the partition before the top, then the ECO on the routed
# partition, the sign-off command at each level and the project's own checks. Every step runs
# even after another has failed, and the target fails at the end if any did. It takes hours, so
# it runs outside CI.
# The thread counts are those of the recorded runs, since a route repeats exactly only at the
# same count: the partition places with 8 and routes with 12, the top places with 4.
SIGNOFF_SLICE_THREADS ?= 8
SIGNOFF_TOP_THREADS ?= 4
SIGNOFF_ROUTE_THREADS ?= 12

-include scripts/checks.mk

.PHONY: signoff
signoff:
	@mkdir -p build/signoff; \
	failed=""; \
	step() { name=$$1; shift; echo "signoff step $$name: $$*"; "$$@" || failed="$$failed $$name"; }; \
	step sat_slice-flow $(MAKE) --no-print-directory LEVEL=sat_slice THREADS=$(SIGNOFF_SLICE_THREADS) ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS) route; \
	step sat_top-flow $(MAKE) --no-print-directory LEVEL=sat_top THREADS=$(SIGNOFF_TOP_THREADS) SLICE_THREADS=$(SIGNOFF_SLICE_THREADS) ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS) gds; \
	step eco-flow $(MAKE) --no-print-directory THREADS=$(SIGNOFF_SLICE_THREADS) ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS) eco-top; \
	step sat_slice-signoff signoff run signoff/sat_slice.toml -j $(SIGNOFF_CORES) --out build/signoff/sat_slice; \
	step sat_top-signoff signoff run signoff/sat_top.toml -j $(SIGNOFF_CORES) --out build/signoff/sat_top; \
	step sat_slice_eco-signoff signoff run signoff/sat_slice_eco.toml -j $(SIGNOFF_CORES) --out build/signoff/sat_slice_eco; \
	step sat_top_eco-signoff signoff run signoff/sat_top_eco.toml -j $(SIGNOFF_CORES) --out build/signoff/sat_top_eco; \
	step own-checks $(MAKE) --no-print-directory own-checks; \
	step eco-flat-timing $(MAKE) --no-print-directory eco-flat-timing; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# PICTURES
# Placed layouts coloured by unit, for runs/.
pictures:
	$(PYTHON_EXE) scripts/layout_picture.py build/sat_slice/place.def runs/sat_slice_place.png
	$(PYTHON_EXE) scripts/layout_picture.py build/sat_top/place.def runs/sat_top_place.png build/sat_slice/sat_slice.lef

# PROTOCOL MODELS
# The Murphi models of the record lease protocol, outside CI.
-include model/model.mk

# ECO OF REQUIREMENT 7
-include eco/eco.mk

# DIRECTED RUNS OUTSIDE THE BENCH
-include tb/bench.mk
-include tb/coverage.mk
