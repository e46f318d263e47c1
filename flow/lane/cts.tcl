# Lane clock tree

source flow/common/session.tcl
read_db build/lane/place.odb
apply_kit_settings
read_constraints constraints/lpe_lane/func.sdc
file mkdir build/lane/reports

# Build the tree
# The builder balances the 1,746 flops behind the datapath clock gate against the 103 free-running
# ones by itself, to about 70 ps at ss_100C_1v60. Its -balance_levels option is obsolete and is not
# given.
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
global_connect

# Read the constraints again on the built tree
# The port budgets now count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_constraints constraints/lpe_lane/func.sdc
set_propagated_clock [all_clocks]

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement
report_clock_insertion "after the tree" build/lane/reports/cts_insertion_before_repair.rpt

# Repair setup and hold with the test inputs free
# Shift paths then get hold repair too. The hold margin covers the gap between the placement estimate
# and extracted wires, so that ff_n40C_1v95 keeps its 50 ps uncertainty after routing.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -hold -setup_margin 0.2 -hold_margin 0.1 -repair_tns 100 -verbose
global_connect

# Legalize the repair
legalize_placement

# Report timing with the test inputs held
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -fields {slew cap input_pins fanout} -digits 3 \
  > build/lane/reports/cts_paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -digits 3 >> build/lane/reports/cts_paths.rpt
report_clock_insertion "after repair" build/lane/reports/cts_insertion.rpt
lassign [scene_slack $slow_corner max] setup_wns setup_tns
lassign [scene_slack $fast_corner min] hold_wns hold_tns
puts "cts: setup WNS [format %.3f $setup_wns] ns, TNS [format %.3f $setup_tns] ns at $slow_corner"
puts "cts: hold WNS [format %.3f $hold_wns] ns, TNS [format %.3f $hold_tns] ns at $fast_corner"
puts "cts: [llength [get_cells -filter "ref_name =~ sky130_fd_sc_hd__clkbuf*" *]] clock buffers,\
  [llength [get_cells -filter "ref_name =~ sky130_fd_sc_hd__dly*" *]] delay cells"

write_db build/lane/cts.odb
