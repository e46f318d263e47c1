# Karaj-LPE top, functional mode

# Core clock
create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode
# Scan enable and test mode are held low, which also keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {res_valid res_data[*] res_last}]

# Derates
set sram_cell sky130_sram_2kbyte_1rw1r_32x512_8
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_cell]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram_cell]

# Slew limit
# The SRAM view limits its address and mask pins to 0.04 ns, which no cell meets at the slow corner.
# The flow reads a copy of the view without that limit and drives each of those pins from a cell
# beside it, and the pins are held to this design-wide limit instead.
set_max_transition 0.75 [current_design]

# Clock-path slew limit
# Every pin of both clock trees, from the clock ports to the register, lane and SRAM clock pins, is held
# to 0.40 ns at every corner, so that the trees keep sharp edges at the slow corner.
set_max_transition 0.40 -clock_path [all_clocks]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Pixel input
set_input_delay {*}$core -max 5.0 [get_ports {pix_*}]
set_input_delay {*}$core -min 0.0 [get_ports {pix_*}]

# Result bus
set_input_delay {*}$core -max 6.2 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 6.2 [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data[*] res_last}]

# AHB slave
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$fabric -max 9.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Scan ports
# Chains 0 to 4, 6 and 7 run on clk and chain 5 on hclk. Budgets are 20% of the period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 2.5 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$core -min 0.0 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_output_delay {*}$core -max 2.5 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max 4.0 [get_ports {scan_in[5]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$fabric -max 4.0 [get_ports {scan_out[5]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[5]}]

# Asynchronous resets
# rst_n and hresetn are asserted at any time. Each is released through a two-stage synchronizer in its
# own domain and reaches the other domain as data through another. Each is referred to its own clock,
# so that the other domain's synchronizer has a timed path, and their paths are bounded to one core
# period instead of being timed to a clock, with no hold check.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$fabric 0.0 [get_ports hresetn]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Clock crossings
# Configuration and status cross by request and acknowledge with held data, and the request passes
# a two-stage synchronizer. Every crossing is bounded to one core period, shorter than the two
# destination cycles that the request takes, and has no hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
