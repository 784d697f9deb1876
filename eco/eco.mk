# ECO OF REQUIREMENT 7
# The frozen RTL and bench stay as they are. The ECO's RTL and bench change is a patch, applied
# to a copy under build/eco, with design files that name the copy.
ECO_BUILD := build/eco
ECO_PATCH := eco/reflected_tag.patch
ECO_COPIED := $(wildcard rtl/*/*.sv tb/*.sv tb/cells/*.sv) design.json designs/sat_slice.json

.PHONY: eco-source
eco-source: $(ECO_BUILD)/design.json $(ECO_BUILD)/sat_slice.json

$(ECO_BUILD)/source.stamp: $(ECO_PATCH) $(ECO_COPIED)
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r rtl tb $(ECO_BUILD)/
	patch -d $(ECO_BUILD) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH)
	touch $@

# Every file path of a design file names the copy.
$(ECO_BUILD)/design.json: design.json $(ECO_BUILD)/source.stamp
	jq '.files |= map("$(ECO_BUILD)/" + .) | .bench.files |= map("$(ECO_BUILD)/" + .) | .model |= "$(ECO_BUILD)/" + .' $< > $@

$(ECO_BUILD)/sat_slice.json: designs/sat_slice.json $(ECO_BUILD)/source.stamp
	jq '.files |= map("$(ECO_BUILD)/" + .) | .bench.files |= map("$(ECO_BUILD)/" + .) | .model |= "$(ECO_BUILD)/" + .' $< > $@

# PATCHED SYNTHESIS
# The patched copy synthesized by the flow's own script. It is the equivalence start of the ECO's
# sign-off, and the logic edit is screened against it.
ECO_DIR := build/sat_slice_eco
ECO_RTL := $(addprefix $(ECO_BUILD)/,$(wildcard rtl/common/*.sv rtl/slice/*.sv))

# The routed partition is the ECO's start. ECO_FROM=build/sat_slice/place.odb runs the logic edit
# on its placement while no route exists.
ECO_FROM ?= $(SLICE_BUILD)/final.odb
ECO_MAKE = $(MAKE) --no-print-directory LEVEL=sat_slice BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" \
    FINAL_FROM=logic_eco ECO_FROM=$(ECO_FROM)
export ECO_FROM

.PHONY: eco-synth eco-edit eco-slice
eco-synth: eco-source
	$(ECO_MAKE) synth

# LOGIC EDIT
# The frozen database's netlist, and the edit that makes it the patched RTL, found and screened
# by eco/logic_edit.py.
$(ECO_DIR)/frozen.inputs: $(ECO_FROM) eco/frozen_netlist.tcl FORCE
	$(call inputs,)

$(ECO_DIR)/frozen.v: $(ECO_DIR)/frozen.inputs
	$(call openroad,frozen_netlist,eco/frozen_netlist.tcl)

$(ECO_DIR)/logic_edit.inputs: $(ECO_DIR)/frozen.v $(ECO_DIR)/synth.v eco/logic_edit.py FORCE
	$(call inputs,)

$(ECO_DIR)/logic_edit.txt: $(ECO_DIR)/logic_edit.inputs
	@echo "sat_slice: logic_edit"
	@python3 eco/logic_edit.py $(ECO_DIR)/frozen.v $(ECO_DIR)/synth.v $@.tmp \
	    > $(ECO_DIR)/logic_edit.log 2>&1 || (tail -5 $(ECO_DIR)/logic_edit.log; exit 1)
	@cat $(ECO_DIR)/logic_edit.log
	@mv $@.tmp $@

# The edit on the frozen database, its new cells placed and its changed nets routed.
$(ECO_DIR)/logic_eco.inputs: $(ECO_FROM) $(ECO_DIR)/logic_edit.txt eco/reflected_tag.tcl $(COMMON) \
    FORCE
	$(call inputs,$(ROUTE_THREADS))

$(ECO_DIR)/logic_eco.odb: $(ECO_DIR)/logic_eco.inputs
	$(call openroad,logic_eco,eco/reflected_tag.tcl,THREADS=$(ROUTE_THREADS))

eco-edit: eco-source
	$(ECO_MAKE) $(ECO_DIR)/logic_eco.odb

# FINAL VIEWS
# The flow's final, GDS and abstract stages on the edited database: fill, netlist, SPEF, SDC,
# GDS, LEF and Liberty per corner, into build/sat_slice_eco.
eco-slice: eco-source
	$(ECO_MAKE) route

# TOP LAYOUT
# The top's own routed layout, unchanged, with the ECO partition's GDS in its four slices.
ECO_TOP_DIR := build/sat_top_eco

$(ECO_TOP_DIR)/gds.inputs: build/sat_top/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/sat_slice.lef \
    flow/gds.py flow/sat_top/gds.py FORCE
	$(call inputs,)

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/gds.inputs
	@echo "sat_top: eco gds"
	@LEVEL=sat_top SLICE_BUILD=$(ECO_DIR) $(PYTHON_EXE) flow/gds.py build/sat_top/final.def $@.tmp \
	    > $(ECO_TOP_DIR)/gds.log 2>&1 || (tail -20 $(ECO_TOP_DIR)/gds.log; exit 1)
	@mv $@.tmp $@

.PHONY: eco-top eco-signoff
eco-top: eco-slice
	$(MAKE) --no-print-directory $(ECO_TOP_DIR)/final.gds

# SIGN-OFF OF THE ECO
eco-signoff: eco-top
	$(SIGNOFF_RUN) signoff/sat_slice_eco.toml --out build/signoff/sat_slice_eco
	$(SIGNOFF_RUN) signoff/sat_top_eco.toml --out build/signoff/sat_top_eco

# FLAT TIMING OF THE ECO DESIGN
# The top's routed netlist with the ECO partition's, as make flat-timing reads the frozen design.
.PHONY: eco-flat-timing
eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing CHECKS_SLICE_DIR=$(ECO_DIR) CHECKS_BUILD=build/checks_eco
