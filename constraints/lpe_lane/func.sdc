# Lane constraints, functional mode

# Core clock
create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their functional enables
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
# A buf_4 and 10 fF stand for the buffer that the top places at each lane pin.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Clock-path slew limit
# Every pin of the lane's clock tree, from the clock port through the clock gate to the register
# clock pins, is held to 0.40 ns at every corner, the limit that the top holds its own trees to.
set_max_transition 0.40 -clock_path [all_clocks]

# Crossbar port budgets
# The longest leg outside a lane runs from a request pin to the crossbar request register of the
# farthest macro row: 1.5 mm of repeated met3/met4 wire, an 8:1 select and the register's setup,
# 3.1 ns at ss_100C_1v60 with 5% derate. Outputs get 6.0 ns, which leaves 6.1 ns for the lane's
# clock-to-output. Inputs are given the same 1.5 mm from a spine register without the select
# (2.1 ns) and get 4.0 ns, which also covers the return register at the lane's own row. The minimum
# budgets take the fast-corner clock-to-output of a spine register (0.19 ns, rounded down to 0.1)
# and no credit for the select on the way out.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.1 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 6.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Scan head
# scan_in comes from the chain's head: the south-edge scan port's own 2.5 ns budget and 1.64 mm of
# wire to the farthest lane, which the budget set covers with 5.0 ns at this pin.
set_input_delay {*}$outside -max 5.0 [get_ports scan_in]
