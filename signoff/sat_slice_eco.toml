include = ["signoff/sat_slice.limits.toml", "signoff/sat_slice.base.toml"]
name = "sat_slice-eco"
design = "build/eco/sat_slice.json"
patience = 4

# The ECO's netlist is the frozen database with the patched RTL's changed cones copied in, so
# the equivalence start is the patched RTL synthesized.
[files]
synth = "build/sat_slice_eco/synth.v"
odb = "build/sat_slice_eco/final.odb"
gds = "build/sat_slice_eco/final.gds"

[frozen]
start = "build/sat_slice/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "requirement 7: outline, pins and layers stay those of the signed-off partition, and the ECO adds no register"

# ECO TARGETS
# Changed, added and removed instances under 2% of the partition's (requirement 7).
[[goal]]
figure = "eco_instance_change_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized) / placed_cells"
max = 2
