# Top ECO, last step: setup sizing on the antenna rounds' route, with only the changed nets routed again
# The ECO session repairs setup to a 0.15 ns margin before it routes the whole top again, and the
# antenna rounds then add buffers and diodes. On the fourth round's ECO that left setup at ss at
# -0.055 ns on three endpoints (u_frame.lane_coef[10] the worst), against +0.057 ns on the routed
# top, so setup is repaired once more here on the extraction of the antenna rounds' database.

source flow/top/views.tcl
source flow/top/eco_route.tcl
source flow/top/eco_wires.tcl
read_db $build_dir/eco_antenna.odb
apply_kit_settings
set block [ord::get_db_block]
set eco_dir $build_dir/eco
set start [clock seconds]

# Rename nets as the extraction did, then read each corner's parasitics and the constraints
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}
foreach corner $corners {
  read_spef -corner $corner $eco_dir/eco_antenna_$corner.spef
}
set ::clock_tree_built 1
read_constraints constraints/lpe_top/func.sdc
foreach corner $corners {
  lassign [scene_slack $corner max] setup_wns setup_tns
  lassign [scene_slack $corner min] hold_wns hold_tns
  puts [format "eco_setup: before, %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
    $corner $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Open the routing for changes, as the ECO session does
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set_global_routing_layer_adjustment met5 0.05
set_placement_padding -masters $tie_cell -left 1 -right 1
global_route -start_incremental -allow_congestion

# Size cells on the setup paths
# Only sizing is allowed, as in the ECO session, so that every changed net is one on a resized cell.
set masters {}
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_buffering -skip_vt_swap -skip_crit_vt_swap -verbose
set resized {}
foreach inst [$block getInsts] {
  if {![dict exists $masters $inst]} {
    error "eco_setup: [$inst getName] was added, where only sizing is allowed"
  }
  if {[[$inst getMaster] getName] ne [dict get $masters $inst]} {
    lappend resized $inst
  }
}
puts "eco_setup: [llength $resized] cells resized"

# Legalize the resized cells with every other cell held, then route their nets again
set held {}
set is_resized {}
foreach inst $resized {
  dict set is_resized $inst 1
}
foreach inst [$block getInsts] {
  if {![dict exists $is_resized $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/eco_setup_check.rpt
global_route -end_incremental -allow_congestion
if {[llength $resized]} {
  take_up_changed_wires $block $resized
  take_up_ruled_wires $block
  set_thread_count 8
  detailed_route -verbose 1 -droute_end_iter 24 -output_drc $report_dir/eco_setup_drc.rpt
  set markers [count_markers $report_dir/eco_setup_drc.rpt]
} else {
  set markers 0
}

# Count markers and antennas on the result
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antenna_nets > 0} {
  puts "eco_setup: MISS, $antenna_nets nets over the antenna ratio, see $report_dir/eco_antennas.rpt"
} else {
  puts "eco_setup: no net over the antenna ratio"
}
if {$markers > 0} {
  puts "eco_setup: MISS, $markers DRC markers, see $report_dir/eco_setup_drc.rpt"
} else {
  puts "eco_setup: no DRC markers"
}
write_db $build_dir/eco.odb
puts "eco_setup: wrote $build_dir/eco.odb in [expr {[clock seconds] - $start}] s"
