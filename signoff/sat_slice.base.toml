[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["flow/sdc/sat_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sat_slice_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a test port of the plan's set, which the partition does not read: its resets are synchronous, so there is no reset bypass, and its clock gates take scan_en"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# PARTITION BUDGETS
# Every input ends at a port flop and every output comes from one. The spine brings a registered
# message to the pin in 500 ps and takes 817 ps from the pin to its next flop. The arbiter's
# ready returns within the same cycle, at 650 ps.
[[timing.port]]
name = ["req_tx_ready", "req_tx_answer_ready", "rsp_tx_ready", "wb_tx_ready"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.817]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.817]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
