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
