include = "signoff/sat_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/sat_top/synth.v"
odb = "build/sat_top/final.odb"
gds = "build/sat_top/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "sat_slice"
lef = "build/sat_slice/views/sat_slice.lef"
gds = "build/sat_slice/final.gds"
lib = { slow = "build/sat_slice/views/sat_slice_slow.lib", fast = "build/sat_slice/views/sat_slice_fast.lib", typical = "build/sat_slice/views/sat_slice_typical.lib" }
model = ["rtl/slice/*.sv"]
