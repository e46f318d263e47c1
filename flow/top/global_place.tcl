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

# Move the crossbar selects into their areas
# Each select keeps the shape the placer gave it, scaled into the area that the floorplan marked,
# and stays there while the rest is placed again around it.
set selects {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst select_area]
  if {$property ne "NULL"} {
    dict lappend selects [$property getValue] $inst
  }
}
dict for {area_name cells} $selects {
  lassign [[odb::dbStringProperty_find $block select_area_$area_name] getValue] x0 y0 x1 y1
  set xs [lmap cell $cells {lindex [$cell getLocation] 0}]
  set ys [lmap cell $cells {lindex [$cell getLocation] 1}]
  set cell_x0 [tcl::mathfunc::min {*}$xs]
  set cell_y0 [tcl::mathfunc::min {*}$ys]
  set cell_width [expr {max([tcl::mathfunc::max {*}$xs] - $cell_x0, 1)}]
  set cell_height [expr {max([tcl::mathfunc::max {*}$ys] - $cell_y0, 1)}]
  set x0 [ord::microns_to_dbu $x0]
  set y0 [ord::microns_to_dbu $y0]
  set width [expr {[ord::microns_to_dbu $x1] - $x0 - [ord::microns_to_dbu 20.0]}]
  set height [expr {[ord::microns_to_dbu $y1] - $y0 - [ord::microns_to_dbu 3.0]}]
  foreach cell $cells {
    if {[$cell getPlacementStatus] ne "FIRM"} {
      lassign [$cell getLocation] x y
      $cell setLocation [expr {$x0 + int(double($x - $cell_x0) / $cell_width * $width)}] \
        [expr {$y0 + int(double($y - $cell_y0) / $cell_height * $height)}]
      $cell setPlacementStatus FIRM
    }
  }
  puts "global_place: moved [llength $cells] cells of select $area_name into its area"
}
global_placement -timing_driven -density 0.15 -skip_io

# Connect the supplies of the placer's buffers
global_connect

# Report the estimate
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build_dir/global_place.odb
puts "global_place: wrote $build_dir/global_place.odb"
