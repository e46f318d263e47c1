# Karaj-LPE top, scan shift mode

# Core clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode
# Scan enable and test mode are held high. The reset wrappers then pass the raw reset ports, and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Core ports
# Every port gets 20% of the 50 ns shift period. The resets are timed like data here, because the
# tester holds them steady around the shift edges.
set core_inputs [concat [get_ports {pix_* res_ready rst_n scan_en test_mode}] \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[6] scan_in[7]}]]
set core_outputs [concat [get_ports {res_valid res_data[*] res_last}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6] scan_out[7]}]]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Fabric ports
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[5]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] irq scan_out[5]}]
set_input_delay {*}$fabric -max 10.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# Clock crossings
# Chains stay within their clock, and the functional crossings between registers keep the bound they
# have in the functional mode: one core period and no hold check. The reset ports reach both domains
# here, because test mode bypasses the reset synchronizers, so the bound names registers and leaves
# those port paths to the shift period.
set_max_delay 12.5 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock hclk]
set_max_delay 12.5 -ignore_clock_latency -from [all_registers -clock hclk] -to [all_registers -clock clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
