# Top hold and removal ECO

source flow/top/views.tcl
read_db $build_dir/route.odb
apply_kit_settings
set block [ord::get_db_block]
set eco_dir $build_dir/eco
set start [clock seconds]

# Rename nets as the extraction did
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

# Read the extracted parasitics, then the constraints
foreach corner $corners {
  read_spef -corner $corner $eco_dir/route.spef
}
set ::clock_tree_built 1
read_constraints constraints/lpe_top/func.sdc

# Record every cell, its master and place
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach corner $corners {
  lassign [scene_slack $corner max] setup_wns setup_tns
  lassign [scene_slack $corner min] hold_wns hold_tns
  puts [format "eco: before, %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Open the routing for changes
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set_global_routing_layer_adjustment met5 0.05
set_placement_padding -masters $tie_cell -left 1 -right 1
remove_fillers
global_route -start_incremental -allow_congestion

# Repair setup to a margin for the extraction rules
# The platform's rules are nominal, and on the first pass they read setup at ss 0.35 ns better than
# sign-off's maximum-RC extraction, so setup is repaired to 0.4 ns here. Only sizing is allowed,
# because the nets of a cell that the repair changes are found by its master, and pin swaps, clones
# and removed buffers would leave wires on the wrong pins. Rebuffering stopped on the routed top
# with RSZ-0074, since it builds its trees from global routes.
repair_timing -setup -setup_margin 0.4 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_buffering -skip_vt_swap -skip_crit_vt_swap -verbose

# Repair hold with the test inputs free
# Shift paths then get hold repair in the same pass. Nets that the repair changes are estimated from
# placement, and the rest keep their extracted parasitics.
set hold_margin 0.05
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Delay the ends that hold repair left
# repair_timing can leave a few endpoints in every round (RSZ-0064), so each gets a delay cell in
# front of its pin, provided the setup slack at that pin covers the cell at the slow corner.
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set left_over {}
foreach corner $corners {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 1000 \
      -endpoint_path_count 1] {
    if {[$path_end check_role] in {recovery removal} || [$path_end is_output_delay]} {
      continue
    }
    dict set left_over [get_full_name [$path_end pin]] 1
  }
}
foreach pin_name [dict keys $left_over] {
  set pin [get_pins $pin_name]
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < 1.5} {
    puts "eco: MISS, hold at $pin_name left, with [format %.3f $setup_slack] ns of setup slack for a delay cell"
    continue
  }
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
  puts "eco: delay cell in front of $pin_name"
}

# Delay the reset ports at the removal misses of the shift mode
# The functional mode has no removal check on the reset ports, so the shift runs before the change
# list these ends. The ends on one net share a delay cell, which adds 1.1 ns at the slow corner and
# 0.4 ns at the fast one, and recovery from the reset ports has over 30 ns to spare in shift.
set removal_ends {}
foreach corner [list $slow_corner $fast_corner] {
  set channel [open $eco_dir/route_shift_${corner}_misses.txt]
  while {[gets $channel line] >= 0} {
    lassign $line kind slack pin_name
    if {$kind eq "removal" && $slack < $hold_margin} {
      dict set removal_ends $pin_name 1
    }
  }
  close $channel
}
set removal_nets {}
foreach pin_name [dict keys $removal_ends] {
  dict lappend removal_nets [get_full_name [get_nets -of_objects [get_pins $pin_name]]] [get_pins $pin_name]
}
dict for {net_name pins} $removal_nets {
  insert_buffer -buffer_cell $delay_cell -load_pins $pins -buffer_name eco_removal -net_name eco_removal_net
  puts "eco: delay cell on $net_name in front of [llength $pins] reset pins"
}

global_connect

# Sort the cells that the change added or resized
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set changed $name added
    incr added
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
    dict set changed $name resized
    incr resized
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $removed removed"

# Legalize only the added and resized cells
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/eco_check.rpt
foreach inst $locked {
  set name [$inst getName]
  if {[$inst getLocation] ne [lindex [dict get $cells_before $name] 1]} {
    error "eco: $name moved while it was locked"
  }
}

# Unroute the nets on changed cells
# A net on an added cell is one whose loads were split off, so its old wire reaches pins that it no
# longer drives. Global routing gives these nets new guides.
set touched {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

puts "eco: [dict size $touched] nets on changed cells"
set channel [open $eco_dir/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# Route the top again from its guides
# Routing only the unrouted nets, with the guides of the others cleared, left 45 to 56 markers on
# this top after three to six new cells, most of them on the lane clock trunks, whose non-default
# rule the router then no longer saw. Every signal wire is therefore taken up and the whole top is
# routed again from its guides, as the route stage routed it.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_thread_count 8
detailed_route -verbose 1 -droute_end_iter 24 -output_drc $report_dir/eco_drc.rpt

# Count the markers, and those on the touched nets
# The router's report escapes brackets in names and the database may not, so both sides are compared
# without backslashes.
set channel [open $report_dir/eco_drc.rpt]
set text [read $channel]
close $channel
set markers [regexp -all -line {^\s*violation type:} $text]
set plain_touched {}
foreach name [dict keys $touched] {
  dict set plain_touched [string map {\\ {}} $name] 1
}
set on_touched 0
foreach line [regexp -all -inline -line {^\s*srcs:.*$} $text] {
  foreach word [regexp -all -inline {net:\S+} $line] {
    if {[dict exists $plain_touched [string map {\\ {}} [string range $word 4 end]]]} {
      incr on_touched
      break
    }
  }
}
puts "eco: $markers DRC markers in the top, $on_touched of them on the touched nets"
if {$markers > 0} {
  puts "eco: MISS, $markers DRC markers, see $report_dir/eco_drc.rpt"
}

# Report the antennas of the new route
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antenna_nets > 0} {
  puts "eco: MISS, $antenna_nets nets over the antenna ratio, see $report_dir/eco_antennas.rpt"
} else {
  puts "eco: no net over the antenna ratio"
}

write_db $build_dir/eco.odb
puts "eco: wrote $build_dir/eco.odb in [expr {[clock seconds] - $start}] s"
