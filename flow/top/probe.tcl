# Top routability probe

source flow/top/views.tcl
read_db $build_dir/global_place.odb
apply_kit_settings

# Route the global placement as the global-route stage would
# No buffer, tree or repair is in yet, so this judges a floorplan in minutes, and overflow here runs
# about a quarter of the global-route stage's.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set_global_routing_layer_adjustment met5 0.05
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
