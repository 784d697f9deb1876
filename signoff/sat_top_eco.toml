include = ["signoff/sat_top.limits.toml", "signoff/sat_top.base.toml"]
name = "sat_top-eco"
design = "build/eco/design.json"
patience = 6

# The top's own layout is unchanged. Its GDS takes in the ECO partition's.
[files]
synth = "build/sat_top/synth.v"
odb = "build/sat_top/final.odb"
gds = "build/sat_top_eco/final.gds"

[[macro]]
name = "sat_slice"
lef = "build/sat_slice_eco/sat_slice.lef"
gds = "build/sat_slice_eco/final.gds"
lib = { slow = "build/sat_slice_eco/sat_slice_SS.lib", fast = "build/sat_slice_eco/sat_slice_FF.lib", typical = "build/sat_slice_eco/sat_slice_TT.lib" }
model = ["build/eco/rtl/slice/*.sv"]

[frozen]
start = "build/sat_top/final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO of requirement 7 changes only the partition, so the top's cells, wires and pins stay as signed off"
