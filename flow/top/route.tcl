# Top detailed route

source flow/top/views.tcl
read_db $build_dir/groute.odb
apply_kit_settings
set ::clock_tree_built 1
read_constraints constraints/lpe_top/func.sdc
set_propagated_clock [all_clocks]

# Route on eight threads
# The top is routed on eight threads, always the same count, so that runs repeat exactly. A round
# takes about five minutes on the band floorplan, against about 25 with the first pass's
# congestion, so the router gets up to 25 rounds and stops early once it is clean.
set_thread_count 8
set_routing_layers -signal met1-met5 -clock met2-met5
detailed_route -verbose 1 -droute_end_iter 24 -output_drc $report_dir/route_drc.rpt \
  -output_maze $report_dir/route_maze.log

# Report antennas on the detailed route
# The ECO stage routes the whole top again and repairs antennas on that final route, so a repair here
# would only be undone: the second round's three rounds here (590, 168, 74 nets) left 61, and the ECO's
# new route had 248.
set violations [check_antennas -report_file $report_dir/route_antennas.rpt]
puts "route: $violations antenna nets on the first detailed route, repaired by the ECO stage"

# Count the router's markers
set channel [open $report_dir/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# Keep a route with markers
# The first full pass goes on to GDS and sign-off with the markers counted there.
if {$markers > 0} {
  puts "route: MISS, $markers DRC markers, see $report_dir/route_drc.rpt"
} else {
  puts "route: no DRC markers"
}
write_db $build_dir/route.odb
puts "route: wrote $build_dir/route.odb"
