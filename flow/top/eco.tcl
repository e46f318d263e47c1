# Top ECO: timing, slew and antennas on the routed top

source flow/top/views.tcl
source flow/top/routing.tcl
source flow/top/eco_route.tcl
source flow/top/clock.tcl
set start [clock seconds]

# Read the routed top with its parasitics
open_eco_database $build_dir/route.odb route
set block [ord::get_db_block]

# Record every cell, its master and place
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Report slack before the change
report_slack_before eco

# Open the routing for changes
set_top_routing_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
remove_fillers
global_route -start_incremental -allow_congestion

# Balance the clock branches on the extraction
# The tree stages balance the branches on placement and global-route estimates, which give every
# wire about 0.185 fF/um. The extraction gives the long upper nets 0.10 fF/um to ground plus 0 to
# 0.16 fF/um of coupling, after their neighbours, so on release 1.1 the sparse u_bank4 branch came
# out 0.40 ns early and the spread grew from 0.22 ns on global routes to 0.58 ns after routing. The
# branches and lanes are therefore padded once more here, on the route stage's extraction, ahead of
# the timing repair and the whole-top route. The pads' own nets are estimated from placement.
set skew_pads_before [llength [get_cells -quiet {branch_pad* lane_pad* north_pad* south_pad* tree_pad*}]]
pad_branches clk [find_one_inst core_tap*] $slow_corner 0.3 4 {} {}
pad_branches hclk [find_one_inst hclk_root*] $slow_corner 0.15 4 {} {}
balance_lanes $slow_corner {} {}
puts "eco: [expr {[llength [get_cells -quiet {branch_pad* lane_pad* north_pad* south_pad* tree_pad*}]] - $skew_pads_before}] clock pads added or taken out (negative) on the extraction"

# Repair setup to a margin for the new route
# The extraction follows the kit's rules at each corner. Its margin covers the new route that the ECO
# makes. Only sizing is allowed, because the nets of a cell that the repair changes are found by its
# master, and pin swaps, clones and removed buffers would leave wires on the wrong pins.
# Rebuffering stopped on the routed top with RSZ-0074, since it builds its trees from global routes.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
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
set eco_dir $build_dir/eco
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
# Each delay cell stands at the mean place of its pins, so that its weak output drives a short net:
# placed by default on the second round, it drove 1.06 ns of slew at ss into two reset pins.
dict for {net_name pins} $removal_nets {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [ord::dbu_to_microns [expr {int($sum_x / [llength $pins])}]] \
    [ord::dbu_to_microns [expr {int($sum_y / [llength $pins])}]]]
  insert_buffer -buffer_cell $delay_cell -load_pins $pins -location $location -buffer_name eco_removal \
    -net_name eco_removal_net
  puts "eco: delay cell on $net_name in front of [llength $pins] reset pins, at $location"
}

# Repair slew on the slow corner's extraction
# Sign-off's limit is 0.75 ns, and the new route differs from this one, so pins over 0.65 ns count.
# The driver of each such net is sized up within its family, and a lane output or a driver that is
# already the largest gets a buffer halfway to its loads. Clock nets are left as the tree stages
# balanced them. The constraints' limit of 0.75 ns is set again afterwards.
set slew_target 0.65
set_max_transition $slew_target [current_design]
set slew_report $report_dir/eco_slew.rpt
report_check_types -scenes $slow_corner -max_slew -violators > $slew_report
set channel [open $slew_report]
set slew_pins {}
set slew_lines 0
while {[gets $channel line] >= 0} {
  if {[string match "*(VIOLATED)*" $line]} {
    incr slew_lines
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} {
      error "eco: cannot read the slew report line '$line'"
    }
    dict set slew_pins $pin_name $slew
  }
}
close $channel
set slew_drivers {}
dict for {pin_name slew} $slew_pins {
  set pin [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$pin eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    puts "eco: MISS, slew [format %.3f $slew] ns at $pin_name on clock net [$net getName], left to the tree"
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set slew_drivers [$net getName] $iterm
    }
  }
}
set sized 0
set split 0
dict for {net_name driver} $slew_drivers {
  set net [$driver getNet]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || $master eq $tie_cell} {
    puts "eco: MISS, slew on $net_name, whose driver [$inst getName] is kept or a tie cell"
    continue
  }
  set bigger ""
  if {[regexp {^(sky130_fd_sc_hd__\w+?)_(\d+)$} $master -> family drive]} {
    foreach candidate [lsort -integer [lmap lib_cell [get_lib_cells */${family}_*] {
        set size [lindex [split [get_name $lib_cell] _] end]
        expr {[string is integer -strict $size] && $size > $drive ? $size : [continue]}}]] {
      set name ${family}_$candidate
      if {$name ni $dont_use_cells} {
        set bigger $name
        break
      }
    }
  }
  if {$bigger ne ""} {
    replace_cell [get_cells [$inst getName]] $bigger
    incr sized
    continue
  }
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set location [list [ord::dbu_to_microns [expr {int(($driver_x + $sum_x / [llength $loads]) / 2)}]] \
    [ord::dbu_to_microns [expr {int(($driver_y + $sum_y / [llength $loads]) / 2)}]]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads -location $location \
    -buffer_name eco_slew -net_name eco_slew_net
  incr split
}
set_max_transition 0.75 [current_design]
puts "eco: [dict size $slew_pins] pins over $slew_target ns of slew at $slow_corner; $sized drivers sized up, $split nets split"

# Size the clock buffers whose nets are over the clock-path margin on the extraction
# The SDC holds both trees to 0.40 ns, and the tree stages balanced them on estimates. A tree net over
# 0.37 ns at ss here gets the next size of its clkbuf driver, which keeps the tree's stages; a
# driver that is already a 16 is listed as a miss.
repair_clock_slew 0.37 $slow_corner 2 {} {} 0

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
set locked [legalize_only $block [lmap name [dict keys $changed] {$block findInst $name}]]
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
take_up_signal_wires $block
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

# Write the routed database for the antenna rounds
# Each antenna round runs in a session of its own (flow/top/eco_antenna.tcl): a diode created in the
# session that had run the detailed route stopped that session with DRT-0073, since the router then
# looks for pin access on every new cell before it is legalized.
write_db $build_dir/eco_route.odb
puts "eco: wrote $build_dir/eco_route.odb in [expr {[clock seconds] - $start}] s"
