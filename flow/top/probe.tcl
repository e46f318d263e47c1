# Top routability probe

source flow/top/views.tcl
source flow/top/routing.tcl
read_db $build_dir/global_place.odb
apply_kit_settings

# Route the global placement as the global-route stage would
# No buffer, tree or repair is in yet, so this judges a floorplan in minutes, and overflow here runs
# about a quarter of the global-route stage's.
set_top_routing_layers
tee -file $report_dir/probe.rpt "global_route -verbose -allow_congestion -congestion_iterations 5"
write_guides $build_dir/probe.guide

# Report the overflow
set channel [open $report_dir/probe.rpt]
set found [regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)$} [read $channel] -> overflow]
close $channel
if {!$found} {
  error "probe: no total overflow line in $report_dir/probe.rpt"
}
puts "probe: total overflow $overflow after global placement"
