# Lane placement

source flow/common/session.tcl
read_db build/lane/scan.odb
apply_kit_settings
read_constraints constraints/lpe_lane/func.sdc
file mkdir build/lane/reports

# Free the test inputs while repairing
# Repair leaves nets under case analysis alone, and the scan enable reaches every flop.
unset_case_analysis [get_ports {scan_en test_mode}]

# Buffer every switching port
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repair slew, capacitance and fanout
# A fanout limit of 16 splits the scan enable and reset nets before the clock tree is built. Delay
# cells are barred here because repair otherwise takes clkdlybuf4s15 as a fanout buffer (1 ns at ss).
# The 20% margins leave room for the moves of legalization.
set_max_fanout 16 [current_design]
set_dont_use $delay_cells
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Connect the supplies of new buffers
global_connect

# Legalize
# A tie cell beside some cells breaks the npc.2 rule, so it keeps a site free on both sides. So does
# an and2_0, whose nitride poly cut reaches its left edge beside a notch 0.16 um from it: abutted to
# an o21ai_0, whose cut reaches its right edge, it broke npc.2 (0.27 um) on the release 1.1 lane.
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
legalize_placement

# Report functional timing
# Clocks are ideal until the tree is built.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -fields {slew cap input_pins fanout} -digits 3 \
  > build/lane/reports/place_paths.rpt
report_checks -path_delay max -scenes $slow_corner -group_path_count 30 -endpoint_path_count 1 -format end \
  > build/lane/reports/place_endpoints.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -digits 3 >> build/lane/reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/lane/reports/place_drv.rpt

# Estimate the static drop of each supply
# Inputs toggle at 0.2 and the clock has no tree yet. Every strap is fed along its length, as the
# top's met5 lands on all of them.
set_power_activity -input -activity 0.2
report_power -corner $slow_corner > build/lane/reports/place_power.rpt
foreach net {VPWR VGND} {
  analyze_power_grid -net $net -corner $slow_corner -source_type FULL
}

# Summarize setup, hold and utilization
set block [ord::get_db_block]
set taps {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}
set core_area [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
set cell_area [area_of $cells]
set tap_area [area_of $taps]
lassign [scene_slack $slow_corner max] setup_wns setup_tns
lassign [scene_slack $fast_corner min] hold_wns hold_tns
set summary [open build/lane/reports/place_summary.rpt w]
puts $summary "setup WNS at $slow_corner: [format %.3f $setup_wns] ns"
puts $summary "setup TNS at $slow_corner: [format %.3f $setup_tns] ns"
puts $summary "hold WNS at $fast_corner, ideal clocks: [format %.3f $hold_wns] ns"
puts $summary "cells: [llength $cells], [format %.0f $cell_area] um2"
puts $summary "taps: [llength $taps], [format %.0f $tap_area] um2"
puts $summary "core: [format %.0f $core_area] um2"
puts $summary "utilization: [format %.1f [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]%"
close $summary
puts [exec cat build/lane/reports/place_summary.rpt]

write_db build/lane/place.odb
