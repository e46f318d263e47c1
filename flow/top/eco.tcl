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

# Place a diode beside each gate still over the antenna ratio
# The route stage's repair skips a net that already has a diode, and a gate on a branch away from
# that diode stays over the ratio. Each such gate gets a diode of its own beside its pin.
set antenna_report $report_dir/eco_antennas_before.rpt
check_antennas -report_file $antenna_report
set channel [open $antenna_report]
set gates {}
set net_name ""
set pin_name ""
foreach line [split [read $channel] \n] {
  if {[regexp {^Net: (\S+)} $line -> net_name]} {
    continue
  }
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    continue
  }
  if {[string match *VIOLATED* $line]} {
    dict set gates $pin_name $net_name
  }
}
close $channel
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
dict for {pin_name net_name} $gates {
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: cannot find the antenna gate $pin_name on $net_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  lassign [$iterm getAvgXY] found x y
  set diode [odb::dbInst_create $block $diode_master eco_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect $net
  incr diodes
}
puts "eco: $diodes diodes beside gates over the antenna ratio on [llength [lsort -unique [dict values $gates]]] nets"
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

# Find the wires that pass over the added cells
# A wire on li1 to met2 across a new cell blocks the access to its pins, and the router then shorts
# the new net to it. Such nets keep their wires and their guides from the first global route, so that
# the router's repair rounds can move them. Cells are hashed by gcell, so each wire segment is tested
# against the cells near it alone.
set gcell [ord::microns_to_dbu 6.9]
set halo [ord::microns_to_dbu 0.2]
set cells_near {}
foreach name [dict keys $changed] {
  set box [[$block findInst $name] getBBox]
  set cell_box [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lassign $cell_box x0 y0 x1 y1
  for {set column [expr {$x0 / $gcell}]} {$column <= $x1 / $gcell} {incr column} {
    for {set row [expr {$y0 / $gcell}]} {$row <= $y1 / $gcell} {incr row} {
      dict lappend cells_near $column,$row $cell_box
    }
  }
}
proc segment_over_cells {x0 y0 x1 y1} {
  global gcell cells_near
  for {set column [expr {min($x0, $x1) / $gcell}]} {$column <= max($x0, $x1) / $gcell} {incr column} {
    for {set row [expr {min($y0, $y1) / $gcell}]} {$row <= max($y0, $y1) / $gcell} {incr row} {
      if {![dict exists $cells_near $column,$row]} {
        continue
      }
      foreach cell_box [dict get $cells_near $column,$row] {
        lassign $cell_box left bottom right top
        if {max($x0, $x1) >= $left && min($x0, $x1) <= $right && max($y0, $y1) >= $bottom && min($y0, $y1) <= $top} {
          return 1
        }
      }
    }
  }
  return 0
}
proc wire_over_cells {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return 0
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$layer in {li1 met1 met2}} {
        lassign [expr {$last eq "" ? [list $x $y] : $last}] last_x last_y
        if {[segment_over_cells $last_x $last_y $x $y]} {
          return 1
        }
      }
      set last [list $x $y]
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
}
set crossing {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[wire_over_cells $wire]} {
    dict set crossing [$net getName] 1
  }
}
puts "eco: unrouted [dict size $touched] nets on changed cells, [dict size $crossing] nets pass over added cells"
set channel [open $eco_dir/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# Route the unrouted nets alone
# The detailed router assigns tracks to every net that has guides, so the other nets that keep their
# wires lose their guides. Its first round routes the unrouted nets, and each round after it rips up
# the markers of the whole top in about two minutes.
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![dict exists $crossing [$net getName]]} {
    $net clearGuides
  }
}
set_thread_count 4
detailed_route -verbose 1 -droute_end_iter 3 -output_drc $report_dir/eco_drc.rpt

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
if {$on_touched > 0} {
  puts "eco: MISS, $on_touched markers on the touched nets, see $report_dir/eco_drc.rpt"
}

# Report antennas on the touched nets
set antenna_nets {}
foreach name [dict keys $touched] {
  if {[check_antennas -net $name] > 0} {
    lappend antenna_nets $name
  }
}
if {[llength $antenna_nets]} {
  puts "eco: MISS, [llength $antenna_nets] touched nets over the antenna ratio: [join $antenna_nets {, }]"
} else {
  puts "eco: no touched net over the antenna ratio"
}

write_db $build_dir/eco.odb
puts "eco: wrote $build_dir/eco.odb in [expr {[clock seconds] - $start}] s"
