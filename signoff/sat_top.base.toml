# clk_axi is clk divided by two outside the block, rising edges aligned (interface, Top-level ports), so
# the two keep a fixed phase and the SDC times their paths together.
related_clocks = [["clk", "clk_axi"]]

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["flow/sdc/sat_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sat_top_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are 32 bits wide at word addresses (interface, Registers), so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[5]",
         "chunk_data[52]", "chunk_data[53]", "chunk_data[148]", "chunk_data[149]",
         "chunk_data[244]", "chunk_data[245]", "chunk_data[340]", "chunk_data[341]"]
reason = "reserved bits, ignored: descriptor bits 5:0 and bits 53:52 of each lane's chunk record (interface, Descriptor and Chunk record)"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10) (interface, Registers), so the low response bit is always 0"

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

# The scan outputs are timed in the functional mode too, half a period, because the tester's
# pins sit beside the clock pins on the top edge. The scan inputs reach a register only while
# scan_en is high, which this mode holds low, so the outside takes none of the cycle.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# POWER
# Bumps of 16 um stand on a 43.2 um checkerboard over the M9 strap pairs, VDD and VSS taking
# turns, with none over the notch. Each bump feeds its own rail's M9 strap at three points
# under its pad, 6 um apart, one bump a line.
[power]
sources.VDD = [
    ["M9", 11.08, 15.60], ["M9", 11.08, 21.60], ["M9", 11.08, 27.60],
    ["M9", 11.08, 102.00], ["M9", 11.08, 108.00], ["M9", 11.08, 114.00],
    ["M9", 11.08, 188.40], ["M9", 11.08, 194.40], ["M9", 11.08, 200.40],
    ["M9", 11.08, 274.80], ["M9", 11.08, 280.80], ["M9", 11.08, 286.80],
    ["M9", 11.08, 361.20], ["M9", 11.08, 367.20], ["M9", 11.08, 373.20],
    ["M9", 11.08, 447.60], ["M9", 11.08, 453.60], ["M9", 11.08, 459.60],
    ["M9", 54.28, 58.80], ["M9", 54.28, 64.80], ["M9", 54.28, 70.80],
    ["M9", 54.28, 145.20], ["M9", 54.28, 151.20], ["M9", 54.28, 157.20],
    ["M9", 54.28, 231.60], ["M9", 54.28, 237.60], ["M9", 54.28, 243.60],
    ["M9", 54.28, 318.00], ["M9", 54.28, 324.00], ["M9", 54.28, 330.00],
    ["M9", 54.28, 404.40], ["M9", 54.28, 410.40], ["M9", 54.28, 416.40],
    ["M9", 97.48, 15.60], ["M9", 97.48, 21.60], ["M9", 97.48, 27.60],
    ["M9", 97.48, 102.00], ["M9", 97.48, 108.00], ["M9", 97.48, 114.00],
    ["M9", 97.48, 188.40], ["M9", 97.48, 194.40], ["M9", 97.48, 200.40],
    ["M9", 97.48, 274.80], ["M9", 97.48, 280.80], ["M9", 97.48, 286.80],
    ["M9", 97.48, 361.20], ["M9", 97.48, 367.20], ["M9", 97.48, 373.20],
    ["M9", 97.48, 447.60], ["M9", 97.48, 453.60], ["M9", 97.48, 459.60],
    ["M9", 140.68, 58.80], ["M9", 140.68, 64.80], ["M9", 140.68, 70.80],
    ["M9", 140.68, 145.20], ["M9", 140.68, 151.20], ["M9", 140.68, 157.20],
    ["M9", 140.68, 231.60], ["M9", 140.68, 237.60], ["M9", 140.68, 243.60],
    ["M9", 140.68, 318.00], ["M9", 140.68, 324.00], ["M9", 140.68, 330.00],
    ["M9", 140.68, 404.40], ["M9", 140.68, 410.40], ["M9", 140.68, 416.40],
    ["M9", 183.88, 15.60], ["M9", 183.88, 21.60], ["M9", 183.88, 27.60],
    ["M9", 183.88, 102.00], ["M9", 183.88, 108.00], ["M9", 183.88, 114.00],
    ["M9", 183.88, 188.40], ["M9", 183.88, 194.40], ["M9", 183.88, 200.40],
    ["M9", 183.88, 274.80], ["M9", 183.88, 280.80], ["M9", 183.88, 286.80],
    ["M9", 183.88, 361.20], ["M9", 183.88, 367.20], ["M9", 183.88, 373.20],
    ["M9", 183.88, 447.60], ["M9", 183.88, 453.60], ["M9", 183.88, 459.60],
    ["M9", 227.08, 58.80], ["M9", 227.08, 64.80], ["M9", 227.08, 70.80],
    ["M9", 227.08, 145.20], ["M9", 227.08, 151.20], ["M9", 227.08, 157.20],
    ["M9", 227.08, 231.60], ["M9", 227.08, 237.60], ["M9", 227.08, 243.60],
    ["M9", 227.08, 318.00], ["M9", 227.08, 324.00], ["M9", 227.08, 330.00],
    ["M9", 227.08, 404.40], ["M9", 227.08, 410.40], ["M9", 227.08, 416.40],
    ["M9", 270.28, 188.40], ["M9", 270.28, 194.40], ["M9", 270.28, 200.40],
    ["M9", 270.28, 274.80], ["M9", 270.28, 280.80], ["M9", 270.28, 286.80],
    ["M9", 270.28, 361.20], ["M9", 270.28, 367.20], ["M9", 270.28, 373.20],
    ["M9", 270.28, 447.60], ["M9", 270.28, 453.60], ["M9", 270.28, 459.60],
    ["M9", 313.48, 145.20], ["M9", 313.48, 151.20], ["M9", 313.48, 157.20],
    ["M9", 313.48, 231.60], ["M9", 313.48, 237.60], ["M9", 313.48, 243.60],
    ["M9", 313.48, 318.00], ["M9", 313.48, 324.00], ["M9", 313.48, 330.00],
    ["M9", 313.48, 404.40], ["M9", 313.48, 410.40], ["M9", 313.48, 416.40],
    ["M9", 356.68, 188.40], ["M9", 356.68, 194.40], ["M9", 356.68, 200.40],
    ["M9", 356.68, 274.80], ["M9", 356.68, 280.80], ["M9", 356.68, 286.80],
    ["M9", 356.68, 361.20], ["M9", 356.68, 367.20], ["M9", 356.68, 373.20],
    ["M9", 356.68, 447.60], ["M9", 356.68, 453.60], ["M9", 356.68, 459.60],
    ["M9", 399.88, 58.80], ["M9", 399.88, 64.80], ["M9", 399.88, 70.80],
    ["M9", 399.88, 145.20], ["M9", 399.88, 151.20], ["M9", 399.88, 157.20],
    ["M9", 399.88, 231.60], ["M9", 399.88, 237.60], ["M9", 399.88, 243.60],
    ["M9", 399.88, 318.00], ["M9", 399.88, 324.00], ["M9", 399.88, 330.00],
    ["M9", 399.88, 404.40], ["M9", 399.88, 410.40], ["M9", 399.88, 416.40],
    ["M9", 443.08, 15.60], ["M9", 443.08, 21.60], ["M9", 443.08, 27.60],
    ["M9", 443.08, 102.00], ["M9", 443.08, 108.00], ["M9", 443.08, 114.00],
    ["M9", 443.08, 188.40], ["M9", 443.08, 194.40], ["M9", 443.08, 200.40],
    ["M9", 443.08, 274.80], ["M9", 443.08, 280.80], ["M9", 443.08, 286.80],
    ["M9", 443.08, 361.20], ["M9", 443.08, 367.20], ["M9", 443.08, 373.20],
    ["M9", 443.08, 447.60], ["M9", 443.08, 453.60], ["M9", 443.08, 459.60],
    ["M9", 486.28, 58.80], ["M9", 486.28, 64.80], ["M9", 486.28, 70.80],
    ["M9", 486.28, 145.20], ["M9", 486.28, 151.20], ["M9", 486.28, 157.20],
    ["M9", 486.28, 231.60], ["M9", 486.28, 237.60], ["M9", 486.28, 243.60],
    ["M9", 486.28, 318.00], ["M9", 486.28, 324.00], ["M9", 486.28, 330.00],
    ["M9", 486.28, 404.40], ["M9", 486.28, 410.40], ["M9", 486.28, 416.40],
    ["M9", 529.48, 15.60], ["M9", 529.48, 21.60], ["M9", 529.48, 27.60],
    ["M9", 529.48, 102.00], ["M9", 529.48, 108.00], ["M9", 529.48, 114.00],
    ["M9", 529.48, 188.40], ["M9", 529.48, 194.40], ["M9", 529.48, 200.40],
    ["M9", 529.48, 274.80], ["M9", 529.48, 280.80], ["M9", 529.48, 286.80],
    ["M9", 529.48, 361.20], ["M9", 529.48, 367.20], ["M9", 529.48, 373.20],
    ["M9", 529.48, 447.60], ["M9", 529.48, 453.60], ["M9", 529.48, 459.60],
    ["M9", 572.68, 58.80], ["M9", 572.68, 64.80], ["M9", 572.68, 70.80],
    ["M9", 572.68, 145.20], ["M9", 572.68, 151.20], ["M9", 572.68, 157.20],
    ["M9", 572.68, 231.60], ["M9", 572.68, 237.60], ["M9", 572.68, 243.60],
    ["M9", 572.68, 318.00], ["M9", 572.68, 324.00], ["M9", 572.68, 330.00],
    ["M9", 572.68, 404.40], ["M9", 572.68, 410.40], ["M9", 572.68, 416.40],
]
sources.VSS = [
    ["M9", 9.08, 58.80], ["M9", 9.08, 64.80], ["M9", 9.08, 70.80],
    ["M9", 9.08, 145.20], ["M9", 9.08, 151.20], ["M9", 9.08, 157.20],
    ["M9", 9.08, 231.60], ["M9", 9.08, 237.60], ["M9", 9.08, 243.60],
    ["M9", 9.08, 318.00], ["M9", 9.08, 324.00], ["M9", 9.08, 330.00],
    ["M9", 9.08, 404.40], ["M9", 9.08, 410.40], ["M9", 9.08, 416.40],
    ["M9", 52.28, 15.60], ["M9", 52.28, 21.60], ["M9", 52.28, 27.60],
    ["M9", 52.28, 102.00], ["M9", 52.28, 108.00], ["M9", 52.28, 114.00],
    ["M9", 52.28, 188.40], ["M9", 52.28, 194.40], ["M9", 52.28, 200.40],
    ["M9", 52.28, 274.80], ["M9", 52.28, 280.80], ["M9", 52.28, 286.80],
    ["M9", 52.28, 361.20], ["M9", 52.28, 367.20], ["M9", 52.28, 373.20],
    ["M9", 52.28, 447.60], ["M9", 52.28, 453.60], ["M9", 52.28, 459.60],
    ["M9", 95.48, 58.80], ["M9", 95.48, 64.80], ["M9", 95.48, 70.80],
    ["M9", 95.48, 145.20], ["M9", 95.48, 151.20], ["M9", 95.48, 157.20],
    ["M9", 95.48, 231.60], ["M9", 95.48, 237.60], ["M9", 95.48, 243.60],
    ["M9", 95.48, 318.00], ["M9", 95.48, 324.00], ["M9", 95.48, 330.00],
    ["M9", 95.48, 404.40], ["M9", 95.48, 410.40], ["M9", 95.48, 416.40],
    ["M9", 138.68, 15.60], ["M9", 138.68, 21.60], ["M9", 138.68, 27.60],
    ["M9", 138.68, 102.00], ["M9", 138.68, 108.00], ["M9", 138.68, 114.00],
    ["M9", 138.68, 188.40], ["M9", 138.68, 194.40], ["M9", 138.68, 200.40],
    ["M9", 138.68, 274.80], ["M9", 138.68, 280.80], ["M9", 138.68, 286.80],
    ["M9", 138.68, 361.20], ["M9", 138.68, 367.20], ["M9", 138.68, 373.20],
    ["M9", 138.68, 447.60], ["M9", 138.68, 453.60], ["M9", 138.68, 459.60],
    ["M9", 181.88, 58.80], ["M9", 181.88, 64.80], ["M9", 181.88, 70.80],
    ["M9", 181.88, 145.20], ["M9", 181.88, 151.20], ["M9", 181.88, 157.20],
    ["M9", 181.88, 231.60], ["M9", 181.88, 237.60], ["M9", 181.88, 243.60],
    ["M9", 181.88, 318.00], ["M9", 181.88, 324.00], ["M9", 181.88, 330.00],
    ["M9", 181.88, 404.40], ["M9", 181.88, 410.40], ["M9", 181.88, 416.40],
    ["M9", 225.08, 15.60], ["M9", 225.08, 21.60], ["M9", 225.08, 27.60],
    ["M9", 225.08, 102.00], ["M9", 225.08, 108.00], ["M9", 225.08, 114.00],
    ["M9", 225.08, 188.40], ["M9", 225.08, 194.40], ["M9", 225.08, 200.40],
    ["M9", 225.08, 274.80], ["M9", 225.08, 280.80], ["M9", 225.08, 286.80],
    ["M9", 225.08, 361.20], ["M9", 225.08, 367.20], ["M9", 225.08, 373.20],
    ["M9", 225.08, 447.60], ["M9", 225.08, 453.60], ["M9", 225.08, 459.60],
    ["M9", 268.28, 145.20], ["M9", 268.28, 151.20], ["M9", 268.28, 157.20],
    ["M9", 268.28, 231.60], ["M9", 268.28, 237.60], ["M9", 268.28, 243.60],
    ["M9", 268.28, 318.00], ["M9", 268.28, 324.00], ["M9", 268.28, 330.00],
    ["M9", 268.28, 404.40], ["M9", 268.28, 410.40], ["M9", 268.28, 416.40],
    ["M9", 311.48, 188.40], ["M9", 311.48, 194.40], ["M9", 311.48, 200.40],
    ["M9", 311.48, 274.80], ["M9", 311.48, 280.80], ["M9", 311.48, 286.80],
    ["M9", 311.48, 361.20], ["M9", 311.48, 367.20], ["M9", 311.48, 373.20],
    ["M9", 311.48, 447.60], ["M9", 311.48, 453.60], ["M9", 311.48, 459.60],
    ["M9", 354.68, 145.20], ["M9", 354.68, 151.20], ["M9", 354.68, 157.20],
    ["M9", 354.68, 231.60], ["M9", 354.68, 237.60], ["M9", 354.68, 243.60],
    ["M9", 354.68, 318.00], ["M9", 354.68, 324.00], ["M9", 354.68, 330.00],
    ["M9", 354.68, 404.40], ["M9", 354.68, 410.40], ["M9", 354.68, 416.40],
    ["M9", 397.88, 15.60], ["M9", 397.88, 21.60], ["M9", 397.88, 27.60],
    ["M9", 397.88, 102.00], ["M9", 397.88, 108.00], ["M9", 397.88, 114.00],
    ["M9", 397.88, 188.40], ["M9", 397.88, 194.40], ["M9", 397.88, 200.40],
    ["M9", 397.88, 274.80], ["M9", 397.88, 280.80], ["M9", 397.88, 286.80],
    ["M9", 397.88, 361.20], ["M9", 397.88, 367.20], ["M9", 397.88, 373.20],
    ["M9", 397.88, 447.60], ["M9", 397.88, 453.60], ["M9", 397.88, 459.60],
    ["M9", 441.08, 58.80], ["M9", 441.08, 64.80], ["M9", 441.08, 70.80],
    ["M9", 441.08, 145.20], ["M9", 441.08, 151.20], ["M9", 441.08, 157.20],
    ["M9", 441.08, 231.60], ["M9", 441.08, 237.60], ["M9", 441.08, 243.60],
    ["M9", 441.08, 318.00], ["M9", 441.08, 324.00], ["M9", 441.08, 330.00],
    ["M9", 441.08, 404.40], ["M9", 441.08, 410.40], ["M9", 441.08, 416.40],
    ["M9", 484.28, 15.60], ["M9", 484.28, 21.60], ["M9", 484.28, 27.60],
    ["M9", 484.28, 102.00], ["M9", 484.28, 108.00], ["M9", 484.28, 114.00],
    ["M9", 484.28, 188.40], ["M9", 484.28, 194.40], ["M9", 484.28, 200.40],
    ["M9", 484.28, 274.80], ["M9", 484.28, 280.80], ["M9", 484.28, 286.80],
    ["M9", 484.28, 361.20], ["M9", 484.28, 367.20], ["M9", 484.28, 373.20],
    ["M9", 484.28, 447.60], ["M9", 484.28, 453.60], ["M9", 484.28, 459.60],
    ["M9", 527.48, 58.80], ["M9", 527.48, 64.80], ["M9", 527.48, 70.80],
    ["M9", 527.48, 145.20], ["M9", 527.48, 151.20], ["M9", 527.48, 157.20],
    ["M9", 527.48, 231.60], ["M9", 527.48, 237.60], ["M9", 527.48, 243.60],
    ["M9", 527.48, 318.00], ["M9", 527.48, 324.00], ["M9", 527.48, 330.00],
    ["M9", 527.48, 404.40], ["M9", 527.48, 410.40], ["M9", 527.48, 416.40],
    ["M9", 570.68, 15.60], ["M9", 570.68, 21.60], ["M9", 570.68, 27.60],
    ["M9", 570.68, 102.00], ["M9", 570.68, 108.00], ["M9", 570.68, 114.00],
    ["M9", 570.68, 188.40], ["M9", 570.68, 194.40], ["M9", 570.68, 200.40],
    ["M9", 570.68, 274.80], ["M9", 570.68, 280.80], ["M9", 570.68, 286.80],
    ["M9", 570.68, 361.20], ["M9", 570.68, 367.20], ["M9", 570.68, 373.20],
    ["M9", 570.68, 447.60], ["M9", 570.68, 453.60], ["M9", 570.68, 459.60],
]
