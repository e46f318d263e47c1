# Karaj-LPE top level: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 18000                      # ceiling: twice the planned 9,000 top cells

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# Port budgets
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]
load_ff = 20.0

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
optional = true

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Throughput and drain, from the workload run of the bench
[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

[[goal]]
figure = "bench_drain_cycles"
max = 1100

# Outline fixed at RTL freeze: 2,722.74 x 2,061.76 um, aspect 1.321
[[goal]]
figure = "die_area_um2"
max = 5613700
