include = ["signoff/sat_top.limits.toml", "signoff/sat_top.base.toml"]
design = "design.json"
patience = 6

[files]
synth = "build/sat_top/synth.v"
odb = "build/sat_top/final.odb"
gds = "build/sat_top/final.gds"

[[macro]]
name = "sat_slice"
lef = "build/sat_slice/sat_slice.lef"
gds = "build/sat_slice/final.gds"
lib = { slow = "build/sat_slice/sat_slice_SS.lib", fast = "build/sat_slice/sat_slice_FF.lib", typical = "build/sat_slice/sat_slice_TT.lib" }
model = ["rtl/slice/*.sv"]
