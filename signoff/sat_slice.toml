include = ["signoff/sat_slice.limits.toml", "signoff/sat_slice.base.toml"]
design = "designs/sat_slice.json"
patience = 4

[files]
synth = "build/sat_slice/synth.v"
odb = "build/sat_slice/final.odb"
gds = "build/sat_slice/final.gds"
