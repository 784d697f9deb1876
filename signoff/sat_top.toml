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
lef = "build/sat_slice/sat_slice.lef"
gds = "build/sat_slice/final.gds"
lib = { slow = "build/sat_slice/sat_slice_SS.lib", fast = "build/sat_slice/sat_slice_FF.lib", typical = "build/sat_slice/sat_slice_TT.lib" }
model = ["rtl/slice/*.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/sat_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sat_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pin and pass a sync_cell before any logic"

# The scan ports are timed in the functional mode too, half a period each way, because the
# tester's pins sit beside the clock pins on the top edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
