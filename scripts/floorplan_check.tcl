# Floorplan and scan check

# Inputs
set top_db [expr {[info exists ::env(CHECK_TOP_DB)] ? $::env(CHECK_TOP_DB) : "build/top/place.odb"}]
set lane_db [expr {[info exists ::env(CHECK_LANE_DB)] ? $::env(CHECK_LANE_DB) : "build/lane/floorplan.odb"}]
set lane_placed_db [expr {[info exists ::env(CHECK_LANE_PLACED_DB)] ? $::env(CHECK_LANE_PLACED_DB) : "build/lane/place.odb"}]
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8

# Targets
set aspect_range {1.0 1.5}
set lane_utilization_range {0.49 0.55}
set lane_channel_max 30.0
set spine_min 440.0
set dout1_channel_min 95.0
set port0_channel_min 75.0
set middle_channel_min 60.0
set keepout_min 5.0
set macro_pitch 0.68
set top_layers {met1 met5}
set lane_layers {met1 met4}
set pin_sides {
  {pix_* west} {clk west} {rst_n west}
  {res_* east} {h* east} {irq east}
  {scan_* south} {test_mode south}
}

set misses 0
proc pass {message} {
  puts "floorplan_check: pass  $message"
}
proc miss {message} {
  incr ::misses
  puts "floorplan_check: MISS  $message"
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Read the databases
foreach path [list $top_db $lane_db] {
  if {![file exists $path]} {
    puts "floorplan_check: MISS  $path does not exist"
    exit 1
  }
}
read_db $top_db
set block [ord::get_db_block]
set lane_database [odb::dbDatabase_create]
odb::read_db $lane_database $lane_db
set lane_block [[$lane_database getChip] getBlock]
puts "floorplan_check: top $top_db, lane $lane_db and $lane_placed_db"

# Check the outline
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set aspect [expr {max($die_x1 - $die_x0, $die_y1 - $die_y0) / min($die_x1 - $die_x0, $die_y1 - $die_y0)}]
set outline [format "outline %.2f x %.2f um, aspect %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]
if {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]} {
  pass $outline
} else {
  miss "$outline, outside $aspect_range"
}
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Find the lanes and the banks
set lanes {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "lpe_lane" && [regexp {^u_lane(\d)$} [$inst getName] -> lane]} {
    dict set lanes $lane $inst
  } elseif {$master eq $sram_name && [regexp {^u_bank(\d)\W+u_ram\W+u_macro$} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}
if {[lsort [dict keys $lanes]] ne {0 1 2 3} || [lsort [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  miss "found lanes {[lsort [dict keys $lanes]]} and banks {[lsort [dict keys $banks]]}"
  puts "floorplan_check: $misses misses"
  exit 1
}

# Check macro placement and orientation
# Macros sit on the site grid in x and on the met3 track pitch in y.
# Rows count from the north. Even rows are flipped so that rows 0 and 1, and rows 2 and 3, face
# their dout1 edges. The near column is mirrored as well, turning its port 1 controls west.
foreach bank [lsort [dict keys $banks]] {
  set inst [dict get $banks $bank]
  set name [$inst getName]
  set row [expr {$bank % 4}]
  set near [expr {$bank < 4}]
  set flipped [expr {$row % 2 == 0}]
  set expected [expr {$near ? ($flipped ? "R180" : "MY") : ($flipped ? "MX" : "R0")}]
  set orient [$inst getOrient]
  if {$orient eq $expected} {
    pass "$name is $orient"
  } else {
    miss "$name is $orient, row $row of the [expr {$near ? "near" : "far"}] column needs $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set on_sites [expr {abs(fmod($x0 - $core_x0 + 1e-4, $site_width)) < 2e-3}]
  set on_tracks [expr {abs(fmod($y0 + 1e-4, $macro_pitch)) < 2e-3}]
  if {!($on_sites && $on_tracks)} {
    miss "$name at ($x0, $y0) is off the placement grid"
  }
  set bank_box($bank) [list $x0 $y0 $x1 $y1]
}

# Check the row order, north to south
for {set row 0} {$row < 3} {incr row} {
  foreach column {0 4} {
    set upper [expr {$row + $column}]
    set lower [expr {$upper + 1}]
    if {[lindex $bank_box($upper) 1] <= [lindex $bank_box($lower) 3]} {
      miss "bank $upper is not north of bank $lower"
    }
  }
}
for {set row 0} {$row < 4} {incr row} {
  if {[lindex $bank_box($row) 1] != [lindex $bank_box([expr {$row + 4}]) 1]} {
    miss "banks $row and [expr {$row + 4}] are not level"
  }
  if {[lindex $bank_box($row) 2] >= [lindex $bank_box([expr {$row + 4}]) 0]} {
    miss "bank $row is not west of bank [expr {$row + 4}]"
  }
}

# Check the macro channels
proc check_width {label width minimum} {
  set text [format "%s %.2f um" $label $width]
  if {$width >= $minimum - 1e-3} {
    pass "$text, at least $minimum"
  } else {
    miss "$text, under $minimum"
  }
}
foreach {upper kind minimum} [list 0 dout1 $dout1_channel_min 1 "port 0" $port0_channel_min 2 dout1 $dout1_channel_min] {
  set lower [expr {$upper + 1}]
  check_width "$kind channel between rows $upper and $lower" \
    [expr {[lindex $bank_box($upper) 1] - [lindex $bank_box($lower) 3]}] $minimum
}
check_width "middle channel" [expr {[lindex $bank_box(4) 0] - [lindex $bank_box(0) 2]}] $middle_channel_min

# Check the lanes
for {set lane 0} {$lane < 4} {incr lane} {
  set inst [dict get $lanes $lane]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set lane_box($lane) [list $x0 $y0 $x1 $y1]
  if {[$inst getOrient] ne "R0"} {
    miss "u_lane$lane is [$inst getOrient], its pins must face east"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "u_lane$lane is [$inst getPlacementStatus], not fixed"
  }
  lassign $bank_box($lane) bx0 by0 bx1 by1
  set offset [expr {($y0 + $y1) / 2.0 - ($by0 + $by1) / 2.0}]
  set text [format "u_lane%d centre is %.2f um from macro row %d" $lane $offset $lane]
  if {$y0 < $by1 && $y1 > $by0 && abs($offset) < 30.0} {
    pass $text
  } else {
    miss "$text, not level with it"
  }
}
for {set lane 1} {$lane < 4} {incr lane} {
  set channel [expr {[lindex $lane_box([expr {$lane - 1}]) 1] - [lindex $lane_box($lane) 3]}]
  set text [format "lane channel %d-%d %.2f um" [expr {$lane - 1}] $lane $channel]
  if {$channel > 0 && $channel <= $lane_channel_max} {
    pass "$text, at most $lane_channel_max"
  } else {
    miss "$text, must be above 0 and at most $lane_channel_max"
  }
}
set lane_east [tcl::mathfunc::max {*}[lmap lane {0 1 2 3} {lindex $lane_box($lane) 2}]]
set near_west [tcl::mathfunc::min {*}[lmap bank {0 1 2 3} {lindex $bank_box($bank) 0}]]
check_width "spine" [expr {$near_west - $lane_east}] $spine_min

# Check the keep-outs
# No row may reach into the halo of a lane or an SRAM, or cells would block their pins.
set blocks [concat [dict values $lanes] [dict values $banks]]
set keepout_misses 0
foreach inst $blocks {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set reach [expr {$keepout_min - 0.01}]
  set intruders 0
  foreach row $rows {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if {$rx0 < $x1 + $reach && $rx1 > $x0 - $reach && $ry0 < $y1 + $reach && $ry1 > $y0 - $reach} {
      incr intruders
    }
  }
  if {$intruders} {
    miss "[$inst getName] has $intruders rows within $keepout_min um"
    incr keepout_misses
  }
}
if {!$keepout_misses} {
  pass "every lane and SRAM keeps $keepout_min um clear of rows"
}

# Check the channel blockages
# Every macro channel carries a soft placement blockage over its middle.
set blockage_boxes [lmap blockage [$block getBlockages] {box_um [$blockage getBBox]}]
proc covered {x y} {
  foreach box $::blockage_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
set uncovered {}
foreach column {0 4} {
  for {set row 0} {$row < 3} {incr row} {
    lassign $bank_box([expr {$column + $row}]) x0 y0 x1 y1
    lassign $bank_box([expr {$column + $row + 1}]) lower_x0 lower_y0 lower_x1 lower_y1
    if {![covered [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $lower_y1) / 2.0}]]} {
      lappend uncovered "below bank [expr {$column + $row}]"
    }
  }
}
if {![covered [expr {([lindex $bank_box(0) 2] + [lindex $bank_box(4) 0]) / 2.0}] [expr {($core_y0 + $core_y1) / 2.0}]]} {
  lappend uncovered "middle channel"
}
if {[llength $uncovered]} {
  miss "macro channels without a placement blockage: [join $uncovered {, }]"
} else {
  pass "every macro channel has a placement blockage, [llength $blockage_boxes] in all"
}

# Check the top pin sides
proc side_of {bterm} {
  upvar die_x0 x0 die_y0 y0 die_x1 x1 die_y1 y1
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    return unplaced
  }
  lassign [box_um [[lindex $bpins 0] getBBox]] px0 py0 px1 py1
  if {$px0 <= $x0 + 0.01} { return west }
  if {$px1 >= $x1 - 0.01} { return east }
  if {$py0 <= $y0 + 0.01} { return south }
  if {$py1 >= $y1 - 0.01} { return north }
  return inside
}
set side_misses 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach rule $pin_sides {
    if {[string match [lindex $rule 0] $name]} {
      set wanted [lindex $rule 1]
      break
    }
  }
  set side [side_of $bterm]
  if {$wanted eq ""} {
    miss "top pin $name belongs to no pin group"
    incr side_misses
  } elseif {$side ne $wanted} {
    miss "top pin $name is $side, its group is $wanted"
    incr side_misses
  }
}
if {!$side_misses} {
  pass "[llength [$block getBTerms]] top pins on their sides"
}

# Check the lane pins
# Every lane pin faces the crossbar on the lane's east edge, in the abstract and in the lane itself.
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set off_edge {}
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[um [$geometry xMax]] < $lane_width - 0.01} {
        lappend off_edge [$mterm getName]
      }
    }
  }
}
if {[llength $off_edge]} {
  miss "lane abstract pins off the east edge: [lrange [lsort -unique $off_edge] 0 9]"
} else {
  pass "[llength [$lane_master getMTerms]] lane abstract pins on the east edge"
}
lassign [box_um [$lane_block getDieArea]] lane_x0 lane_y0 lane_x1 lane_y1
set off_edge {}
foreach bterm [$lane_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [um [[[lindex $bpins 0] getBBox] xMax]] < $lane_x1 - 0.01} {
    lappend off_edge [$bterm getName]
  }
}
if {[llength $off_edge]} {
  miss "lane pins off the east edge: [lrange $off_edge 0 9]"
} else {
  pass "[llength [$lane_block getBTerms]] lane pins on the east edge"
}

# Check the lane utilization
lassign [box_um [$lane_block getCoreArea]] lane_cx0 lane_cy0 lane_cx1 lane_cy1
set cell_area 0.0
foreach inst [$lane_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / (($lane_cx1 - $lane_cx0) * ($lane_cy1 - $lane_cy0))}]
set text [format "lane utilization %.1f%% at the floorplan" [expr {100 * $utilization}]]
if {$utilization >= [lindex $lane_utilization_range 0] && $utilization <= [lindex $lane_utilization_range 1]} {
  pass $text
} else {
  miss "$text, outside [lmap value $lane_utilization_range {expr {100 * $value}}]%"
}

# Check the routing layers
# The lane abstract may hold nothing above met4, and each flow's set_routing_layers must keep to
# its level's layers.
set met4_level [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
set high_shapes {}
foreach mterm [$lane_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne "NULL" && [[$geometry getTechLayer] getRoutingLevel] > $met4_level} {
        lappend high_shapes [$mterm getName]
      }
    }
  }
}
foreach obstruction [$lane_master getObstructions] {
  if {[$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getRoutingLevel] > $met4_level} {
    lappend high_shapes OBS
  }
}
if {[llength $high_shapes]} {
  miss "lane abstract has shapes above met4: [lrange [lsort -unique $high_shapes] 0 9]"
} else {
  pass "lane abstract holds nothing above met4"
}
foreach {level range} [list top $top_layers lane $lane_layers] {
  set settings {}
  foreach script [glob -nocomplain flow/$level/*.tcl] {
    set channel [open $script]
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*set_routing_layers\s.*-signal\s+(\S+)-(\S+)} $line -> low high]} {
        lappend settings [list [file tail $script] $low $high]
      }
    }
    close $channel
  }
  if {![llength $settings]} {
    miss "no set_routing_layers -signal in flow/$level"
  }
  foreach setting $settings {
    lassign $setting script low high
    if {[list $low $high] eq $range} {
      pass "flow/$level/$script routes signals on $low-$high"
    } else {
      miss "flow/$level/$script routes signals on $low-$high, needs [join $range -]"
    }
  }
}

# Check the scan chains
# A chain is followed from its scan_in port through buffers, scan flops and lanes to its scan_out.
# Repair strings up to a few dozen buffers along the lanes' chain wires to the pins at the bottom edge.
proc next_scan_stage {net out_name depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_name} {
      return [list port $bterm]
    }
  }
  set through {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match "sky130_fd_sc_hd__sdf*" $master] && $pin eq "SCD"} {
      return [list cell [[$inst findITerm Q] getNet]]
    } elseif {$master eq "lpe_lane" && $pin eq "scan_in"} {
      return [list cell [[$inst findITerm scan_out] getNet]]
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)_} $master]} {
      set output [$inst findITerm X]
      lappend through [[expr {$output ne "NULL" ? $output : [$inst findITerm Y]}] getNet]
    }
  }
  if {$depth > 0} {
    foreach next $through {
      if {$next ne "NULL"} {
        set found [next_scan_stage $next $out_name [expr {$depth - 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}
proc check_chains {label block ports} {
  set scan_flops 0
  set lanes 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "sky130_fd_sc_hd__sdf*" $master]} {
      incr scan_flops
    } elseif {$master eq "lpe_lane"} {
      incr lanes
    }
  }
  if {!$scan_flops} {
    puts "floorplan_check: note  $label has no scan flop yet, so its chains are not judged"
    return {}
  }
  set scan_cells [expr {$scan_flops + $lanes}]
  set chained 0
  set lengths {}
  foreach {in_name out_name} $ports {
    set port [$block findBTerm $in_name]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set reached 0
    while {$net ne "NULL" && $length <= $scan_cells} {
      lassign [next_scan_stage $net $out_name 32] kind next
      if {$kind eq "port"} {
        set reached 1
        break
      } elseif {$kind eq "cell"} {
        incr length
        set net $next
      } else {
        break
      }
    }
    if {$reached} {
      pass "$label chain $in_name reaches $out_name through $length scan cells"
      incr chained $length
      dict set lengths $in_name $length
    } else {
      miss "$label chain $in_name stops after $length scan cells"
    }
  }
  if {$chained == $scan_cells} {
    pass "$label has every one of its $scan_cells scan flops and lanes on a chain"
  } else {
    miss "$label chains hold $chained of $scan_cells scan flops and lanes"
  }
  return $lengths
}
set top_ports {}
set top_chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
for {set chain 0} {$chain < $top_chains} {incr chain} {
  lappend top_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set top_lengths [check_chains top $block $top_ports]
if {[file exists $lane_placed_db]} {
  set placed_database [odb::dbDatabase_create]
  odb::read_db $placed_database $lane_placed_db
  set lane_lengths [check_chains lane [[$placed_database getChip] getBlock] {scan_in scan_out}]

  # Hold every top chain to the length of a lane chain
  # A lane counts as one scan cell of the top chain that passes it.
  if {![dict size $top_lengths]} {
    puts "floorplan_check: note  the top has no traced chain, so chain lengths are not compared"
  } elseif {[dict exists $lane_lengths scan_in]} {
    set lane_length [dict get $lane_lengths scan_in]
    set longest [tcl::mathfunc::max {*}[dict values $top_lengths]]
    if {$longest <= $lane_length} {
      pass "the longest of the top's $top_chains chains holds $longest scan cells, at most a lane chain's $lane_length"
    } else {
      dict for {name length} $top_lengths {
        if {$length > $lane_length} {
          miss "top chain $name holds $length scan cells, more than a lane chain's $lane_length"
        }
      }
    }
  } else {
    miss "the lane chain was not traced, so the top's chain lengths can't be compared"
  }
} else {
  miss "$lane_placed_db does not exist, so the lane chain can't be judged"
}

if {$misses} {
  puts "floorplan_check: FAIL, $misses misses"
  exit 1
}
puts "floorplan_check: PASS"
