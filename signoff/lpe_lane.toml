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

[[mode]]
name = "func"
sdc = ["constraints/lpe_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpe_lane/shift.sdc"]

# The bench drives the lane from the top, whose banks need the kit's SRAM model
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
