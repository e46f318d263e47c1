# Lane constraints, scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan flops shift
set_case_analysis 1 [get_ports scan_en]
# Clock gates are held open for the shift
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Clock-path slew limit
# Every pin of the lane's clock tree, from the clock port through the clock gate to the register
# clock pins, is held to 0.40 ns at every corner, the limit that the top holds its own trees to.
set_max_transition 0.40 -clock_path [all_clocks]

# Crossbar port budgets
# These are the functional budgets in nanoseconds, because the legs are the same wires at any rate.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.1 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 6.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Pins fed straight from chip ports
# In shift, test mode passes the raw reset port to rst_n, and scan_in and scan_out run to the chip's
# scan ports. Their budgets are the chip port's 10.0 ns of the shift period plus the leg's own budget:
# 14.0 ns for rst_n and scan_in, 16.0 ns for scan_out.
set_input_delay {*}$outside -max 14.0 [get_ports {rst_n scan_in}]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out]
