# Lane detailed route

source flow/common/session.tcl
read_db_on_tree build/lane/groute.odb constraints/lpe_lane/func.sdc
file mkdir build/lane/reports

# Route
set_routing_layers -signal met1-met4 -clock met3-met4
set route_args {-verbose 1}
detailed_route {*}$route_args -output_drc build/lane/reports/route_drc.rpt -output_maze build/lane/reports/route_maze.log

# Repair antennas the router left
# Each round costs another detailed route, so rounds stop at three. On routed wires the repair takes
# one iteration a round.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "route: antenna round $round"
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  global_connect
  detailed_route {*}$route_args -output_drc build/lane/reports/route_drc.rpt
}
check_antennas -report_file build/lane/reports/route_antennas.rpt

# Count the router's markers
# The report lists one "violation type" line for each marker left.
set channel [open build/lane/reports/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "route: $markers DRC markers"
if {$markers > 0} {
  error "route: detailed routing left $markers DRC markers, see build/lane/reports/route_drc.rpt"
}

write_db build/lane/route.odb
