# Top detailed route

source flow/top/views.tcl
read_db $build_dir/groute.odb
apply_kit_settings
set ::clock_tree_built 1
read_constraints constraints/lpe_top/func.sdc
set_propagated_clock [all_clocks]

# Route on eight threads
# The top is routed on eight threads, always the same count, so that runs repeat exactly.
set_thread_count 8
set_routing_layers -signal met1-met5 -clock met3-met5
set route_args {-verbose 1}
detailed_route {*}$route_args -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log

# Repair antennas the router left
# Each round costs another detailed route, so rounds stop at three.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "route: antenna round $round"
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  global_connect
  detailed_route {*}$route_args -output_drc $report_dir/route_drc.rpt
}
check_antennas -report_file $report_dir/route_antennas.rpt

# Count the router's markers
set channel [open $report_dir/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "route: $markers DRC markers"
write_db $build_dir/route.odb
if {$markers > 0} {
  error "route: detailed routing left $markers DRC markers, see $report_dir/route_drc.rpt"
}
puts "route: wrote $build_dir/route.odb"
