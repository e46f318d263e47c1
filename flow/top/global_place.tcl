# Top global placement

source flow/top/views.tcl
read_db $build_dir/pdn.odb
apply_kit_settings
read_constraints constraints/lpe_top/func.sdc
set_routing_layers -signal met1-met5 -clock met3-met5
set block [ord::get_db_block]

# Buffer the ports
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Buffer the inputs that buffer_ports leaves out
# buffer_ports skips inputs under case analysis and inputs that only reach the lanes, and repair
# does not size a net that a port drives, so each of these gets a buffer beside its pin.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq [[ord::get_db] findMaster $port_buffer]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
  set label [regsub -all {\W} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -location $location \
    -buffer_name input_$label -net_name ${label}_buffered
  puts "place: buffered input [$bterm getName]"
}

# Split the tie cells, one per load
repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie_cell/LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie_cell/HI] 0]

# Place globally
# conb_1 beside some cells breaks npc.2, so it gets a site of room on each side. The station
# registers seeded at the floorplan stay where they are. At a density of 0.35, and still at 0.2, the
# readout, result FIFO and AHB logic filled only the middle half of the spine, level with lanes 1
# and 2, and global route overflowed there on every layer. At 0.15 it takes most of the spine's
# height.
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -density 0.15 -skip_io

# Move the units into their areas
set units {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst unit_area]
  if {$property ne "NULL"} {
    dict lappend units [$property getValue] $inst
  }
}
# Each unit keeps the order the placer gave its cells in x and in y, spread evenly over its area:
# scaled linearly, the gaps of the first placement stayed and the cells stood in dense columns.
dict for {area_name cells} $units {
  lassign [[odb::dbStringProperty_find $block unit_area_$area_name] getValue] x0 y0 x1 y1
  set movable [lmap cell $cells {expr {[$cell getPlacementStatus] eq "FIRM" ? [continue] : $cell}}]
  set x0 [ord::microns_to_dbu $x0]
  set y0 [ord::microns_to_dbu $y0]
  set width [expr {[ord::microns_to_dbu $x1] - $x0 - [ord::microns_to_dbu 10.0]}]
  set height [expr {[ord::microns_to_dbu $y1] - $y0 - [ord::microns_to_dbu 3.0]}]
  set count [llength $movable]
  foreach axis {0 1} origin [list $x0 $y0] span [list $width $height] {
    set order [lsort -integer -indices [lmap cell $movable {lindex [$cell getLocation] $axis}]]
    set rank 0
    foreach index $order {
      set position($index,$axis) [expr {$origin + int(double($rank) / max($count - 1, 1) * $span)}]
      incr rank
    }
  }
  set index 0
  foreach cell $movable {
    $cell setLocation $position($index,0) $position($index,1)
    $cell setPlacementStatus FIRM
    incr index
  }
  array unset position
  puts "global_place: moved $count cells of unit $area_name into its area"
}

# Buffer the lane and SRAM inputs at their pins
# Their abstracts give each input a gate area of 0.06 um2, so a long wire into one is over the
# antenna ratio by more than a few diodes can mend: on the second closure round's database the global
# route stage had put 5,455 diodes on 287 such nets, 19 a net on average and up to 66, and their load
# broke the slew limit. A buffer beside the pin ends the long
# wire at a cell gate instead. Clock pins, constant pins and pins on a port's net are left out.
set pin_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getBTerms]] ||
        [string match -nocase *clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq $tie_cell} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "global_place: no shape for pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set buffer [insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $port_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name pin_buffer -net_name pin_buffer_net]
    lappend pin_buffers [sta::sta_to_db_inst $buffer]
  }
}
puts "global_place: buffered [llength $pin_buffers] lane and SRAM input pins beside the pin"

# Place the free cells among their neighbours
# With nearly every cell fixed in its area, the placer diverged on the few left (GPL-0305), so each
# free cell moves to the mean location of the cells and pins it connects, in three sweeps. A macro's
# pin counts at its own place, not at the macro's origin, where the SRAMs' tie cells had gathered,
# 600 um from their pins. The pin buffers stay beside their pins.
set free_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend free_cells $inst
  }
}
for {set sweep 0} {$sweep < 3} {incr sweep} {
  foreach inst $free_cells {
    if {$inst in $pin_buffers} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] > 50} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[[$other_inst getMaster] isBlock]} {
          lassign [$other getAvgXY] found x y
        } else {
          lassign [$other_inst getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set sum_x [expr {$sum_x + [$pin xMin]}]
        set sum_y [expr {$sum_y + [$pin yMin]}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
    }
  }
}

# Keep each free cell inside the core and off the macros
# A cell inside a macro goes 10 um past the nearest edge that still leaves it in the core.
set core [$block getCoreArea]
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
foreach inst $free_cells {
  lassign [$inst getLocation] x y
  set x_max [expr {[$core xMax] - [[$inst getMaster] getWidth]}]
  set y_max [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
  set x [expr {min(max($x, [$core xMin]), $x_max)}]
  set y [expr {min(max($y, [$core yMin]), $y_max)}]
  foreach box $blocks {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 10000}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 10000}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 10000}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 10000}]]]
      foreach edge [lsort -integer -index 0 $edges] {
        lassign $edge distance edge_x edge_y
        if {$edge_x >= [$core xMin] && $edge_x <= $x_max && $edge_y >= [$core yMin] && $edge_y <= $y_max} {
          set x $edge_x
          set y $edge_y
          break
        }
      }
    }
  }
  $inst setLocation $x $y
}
puts "global_place: placed [llength $free_cells] free cells among their neighbours"

# Connect the supplies of the placer's buffers
global_connect

# Keep the pin buffers
# The short net from each pin buffer to its pin is kept from repair, so that no repair takes the
# buffer out again, while the net into the buffer stays open to repair: kept buffers stopped
# repair_design (RSZ-3006), which buffers in front of their inputs.
foreach inst $pin_buffers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# Report the estimate
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build_dir/global_place.odb
puts "global_place: wrote $build_dir/global_place.odb"
