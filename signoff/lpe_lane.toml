include = "signoff/lpe_lane.limits.toml"
design = "designs/lpe_lane.json"

[files]
synth = "build/lane/synth.v"
odb = "build/lane/final.odb"
gds = "build/lane/final.gds"

# Lane port budgets, one set for all four placements
[[timing.port]]
name = "*"
input_ns = [0.1, 4.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The scan head: the chain's head from the south-edge scan port, whose own budget and wire leave 5.0 ns
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.1, 5.0]

# Pins fed straight from chip ports in shift: the chip port's 10.0 ns plus the leg's own budget
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.1, 14.0]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.1, 14.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[mode]]
name = "func"
sdc = ["constraints/lpe_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpe_lane/shift.sdc"]

# The bench drives the lane from the top, whose banks need the kit's SRAM model
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Scan chain
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched after global placement, and scan_out is tied low in the RTL until then"

# Bank bits of the column
[[allow]]
what = "unread_input"
names = ["pix_col[0]", "pix_col[1]", "pix_col[2]"]
reason = "bits 2 to 0 of the absolute column give the bank, which the crossbar has already selected, and the lane addresses only the local column a >> 3"

# Lane bench at the lane's own ports, with beats on both interfaces in consecutive cycles and resets under traffic
[[extra_bench]]
top = "lpe_lane_tb"
files = ["tests/lane/lpe_lane_tb.sv"]
plusargs = ["+test=ports", "+test=reset +seed=3"]
