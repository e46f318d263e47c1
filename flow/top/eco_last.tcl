# Top ECO, last rounds: mend what the setup step left

source flow/top/views.tcl
source flow/top/routing.tcl
source flow/top/eco_route.tcl
source flow/top/eco_wires.tcl
source flow/top/clock.tcl
source flow/top/eco_skew.tcl
set round $::env(TOP_ROUND)
set start [clock seconds]

# Read the setup step's route with its extraction
# The setup step routes its changed nets again, and a cell created after a detailed route in the same
# session stopped it (DRT-0073), so what that route leaves is mended in rounds of their own: on
# release 1.1's clean build the setup step ended with two nets over the antenna ratio and setup at ss
# at -0.023 ns on three endpoints.
open_eco_database $build_dir/eco.odb eco
set block [ord::get_db_block]
lassign [scene_slack $slow_corner max] setup_wns setup_tns
set antenna_nets [check_antennas -report_file $report_dir/eco_last_antennas.rpt]
puts [format "eco_last: round %d starts with setup WNS %.3f ns at %s and %d nets over the antenna ratio" \
  $round $setup_wns $slow_corner $antenna_nets]
if {$setup_wns >= 0 && $antenna_nets == 0} {
  puts "eco_last: nothing left to mend"
  close [open $build_dir/eco/last_done w]
  exit
}

# Delay the leaves of the registers that miss setup, and mend the gates over the antenna ratio
set_top_routing_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
global_route -start_incremental -allow_congestion
set cells {}
if {$setup_wns < 0} {
  set cells [delay_missing_leaves $block $slow_corner $fast_corner]
}
set cells [concat $cells [mend_antenna_gates $block $report_dir/eco_last_antennas.rpt eco_last]]
global_connect
legalize_only $block $cells
check_placement -verbose -report_file_name $report_dir/eco_last_check.rpt
global_route -end_incremental -allow_congestion
set_thread_count 8
set markers [route_changed_nets $block $cells $report_dir/eco_last_drc.rpt]
set antenna_nets [check_antennas -report_file $report_dir/eco_last_antennas.rpt]
puts "eco_last: round $round placed [llength $cells] cells; $markers DRC markers and $antenna_nets nets over the antenna ratio after it"
if {$markers > 0} {
  puts "eco_last: MISS, $markers DRC markers, see $report_dir/eco_last_drc.rpt"
}
write_db $build_dir/eco.odb
puts "eco_last: wrote $build_dir/eco.odb in [expr {[clock seconds] - $start}] s"
