# Karaj-LPE column lane: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 25000                      # ceiling: twice the planned 12,500

[limits]
ir_drop_pct = 1.0                  # the lane's share of the 3% per rail

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]
