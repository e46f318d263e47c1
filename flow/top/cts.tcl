# Top clock tree

source flow/top/views.tcl
source flow/top/clock.tcl
source flow/top/routing.tcl
read_db $build_dir/place.odb
apply_kit_settings
read_constraints constraints/lpe_top/func.sdc
set_routing_layers -signal met1-met5 -clock met3-met5
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set start [clock seconds]

# Take the lane and SRAM clock pins off the core clock
# The builder would hang them on one macro tree, balanced against the registers without the lanes'
# own 2.1 ns of tree. The lanes get a branch of their own from the root, and each SRAM clock pin
# joins the leaf of the register tree nearest to it.
set lane_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "lpe_lane"} {
    lappend lane_pins [$inst findITerm clk]
  } elseif {$master eq $sram_name} {
    lappend sram_pins [$inst findITerm clk0] [$inst findITerm clk1]
  }
}
if {[llength $lane_pins] != 4 || [llength $sram_pins] != 16} {
  error "cts: found [llength $lane_pins] lane and [llength $sram_pins] SRAM clock pins, expected 4 and 16"
}
foreach iterm [concat $lane_pins $sram_pins] {
  if {[$iterm getNet] ne $clock_net} {
    error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on the clk net"
  }
  $iterm disconnect
}
puts "cts: took 4 lane and 16 SRAM clock pins off clk"

# Build the core tap
# All top registers on clk hang on one tap at their middle, and the tree builder grows one tree from
# it. Four row taps, one for each lane's level of the spine and its macro row, gave trees four times
# wider than tall whose branches into the macro channels reached 0.22 ns of slew at the typical
# corner. The tap is a buf_16, because the tree builder skips a net that a clock buffer already
# drives (CTS-0105).
set core_pins {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
  set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
  lappend core_pins [timer_pin [$iterm getInst] [[$iterm getMTerm] getName]]
}
set core_location [list [expr {$sum_x / [llength $core_pins]}] [expr {$sum_y / [llength $core_pins]}]]
set core_tap [insert_clock_buffer -net [$clock_net getName] -load_pins $core_pins \
  -buffer_cell sky130_fd_sc_hd__buf_16 -location $core_location -buffer_name core_tap -net_name core_clock]
puts [format "cts: core tap at (%.0f, %.0f) um for %d registers" {*}$core_location [llength $core_pins]]

# Build the lane trunk
# One buffer beside each lane's clock pin, fed by a north and a south buffer and a trunk buffer on the
# lane column's east edge.
foreach iterm $lane_pins {
  $iterm connect $clock_net
  set lane [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  set lane_location($lane) [list [expr {[ord::dbu_to_microns $x] + 5.0}] [ord::dbu_to_microns $y]]
  set lane_buffer($lane) [insert_clock_buffer -net [$clock_net getName] -load_pins [timer_pin [$iterm getInst] clk] \
    -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location $lane_location($lane) -buffer_name ${lane}_clock \
    -net_name ${lane}_clock]
}
foreach {side first second} {north u_lane0 u_lane1 south u_lane2 u_lane3} {
  set x [lindex $lane_location($first) 0]
  set y [expr {([lindex $lane_location($first) 1] + [lindex $lane_location($second) 1]) / 2}]
  set lane_half_location($side) [list $x $y]
  set lane_half($side) [insert_clock_buffer -net [$clock_net getName] \
    -load_pins [list [timer_pin $lane_buffer($first) A] [timer_pin $lane_buffer($second) A]] \
    -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location $lane_half_location($side) -buffer_name ${side}_lanes \
    -net_name ${side}_lanes]
}
set lane_trunk_location [list [lindex $lane_half_location(north) 0] \
  [expr {([lindex $lane_half_location(north) 1] + [lindex $lane_half_location(south) 1]) / 2}]]
insert_clock_buffer -net [$clock_net getName] \
  -load_pins [list [timer_pin $lane_half(north) A] [timer_pin $lane_half(south) A]] \
  -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location $lane_trunk_location -buffer_name lane_trunk -net_name lane_trunk

# Drive each clock from a buffer at its port
# The port's driver would otherwise carry the wire into the die. The hclk root is a buf_16 for the
# same reason as the core tap.
set core [$block getCoreArea]
foreach port {clk hclk} {
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set margin [ord::microns_to_dbu 10]
  set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - $margin)}]
  set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - $margin)}]
  set cell [expr {$port eq "hclk" ? "sky130_fd_sc_hd__buf_16" : "sky130_fd_sc_hd__clkbuf_16"}]
  set root($port) [insert_clock_buffer -net $port -buffer_cell $cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${port}_root -net_name ${port}_root]
}
puts "cts: trunks built from the clk and hclk ports"

# Build the core and hclk trees
# The builder is given only the nets below the core tap and the hclk root, so the trunks stay as
# built. Two levels of sink clustering halve the spread of the stock tree. The upper half of each
# tree's levels gets the builder's own non-default rule.
set tree_nets [list [[[$core_tap findITerm X] getNet] getName] [[[$root(hclk) findITerm X] getNet] getName]]
set_placement_padding -masters $tie_cell -left 1 -right 1
clock_tree_synthesis -clk_nets $tree_nets -apply_ndr half -sink_clustering_enable -sink_clustering_levels 2 \
  -repair_clock_nets -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
puts "cts: core and hclk trees built in [expr {[clock seconds] - $start}] s"

# Buffer the long tree wires
# A shorter limit than 1.2 mm also splits the trees' lower branches and skews them.
repair_clock_nets -max_wire_length 1200

# Split the wide upper branches
# A branch buffer whose loads are clock buffers spread over a wide area drove 0.78 ns of slew at ss
# into them on the second round (clknet_4_0_0, eleven loads over 600 x 1,000 um, the farthest 760 um
# away), over sign-off's 0.75 ns, while each wire stayed under the 1.2 mm above. Each load over 500 um
# from such a buffer gets a clkbuf_8 of its own halfway along, which halves its long leg and takes
# the leg off the branch's net. The builder's dummy loads (clkinv_8) stay. The tree stages balance
# the leaves afterwards.
set split_branches 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![string match "sky130_fd_sc_hd__clkbuf*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  set buffers_only 1
  foreach iterm $loads {
    set load_master [[[$iterm getInst] getMaster] getName]
    if {![string match "sky130_fd_sc_hd__clk*" $load_master]} {
      set buffers_only 0
    }
    lassign [$iterm getAvgXY] found x y
    if {[string match "sky130_fd_sc_hd__clkbuf*" $load_master] &&
        abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 500.0]} {
      lappend far $iterm
    }
  }
  if {!$buffers_only || [llength $far] == 0 || [llength $far] == [llength $loads]} {
    continue
  }
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] \
      [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]]
    set buffer [insert_clock_buffer -load_pins [timer_pin [$iterm getInst] [[$iterm getMTerm] getName]] \
      -buffer_cell sky130_fd_sc_hd__clkbuf_8 -location $location -buffer_name clkbuf_split \
      -net_name clknet_split]
    [[$buffer findITerm X] getNet] setSigType CLOCK
  }
  puts "cts: split [llength $far] of [llength $loads] loads of [$net getName] off halfway"
  incr split_branches
}
puts "cts: split $split_branches wide upper branches"

# Hang each SRAM clock pin on the nearest register leaf
# The bank stations sit beside the SRAM pins, so a leaf is always close.
set leaves {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst [$driver instance]]
  if {![string match "sky130_fd_sc_hd__clkbuf*" [[$inst getMaster] getName]]} {
    continue
  }
  dict set leaves [$inst getName] [$inst getLocation]
}
set farthest 0
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach {name location} $leaves {
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $name
      set best $distance
    }
  }
  $iterm connect [[[$block findInst $nearest] findITerm X] getNet]
  set farthest [expr {max($farthest, $best)}]
}
puts [format "cts: hung 16 SRAM clock pins on register leaves at most %.0f um away" [ord::dbu_to_microns $farthest]]

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_top_clock cts "as built" $report_dir/cts_insertion_built.rpt

# Move the clock pins with slow edges to leaves
# The builder hangs a few registers on upper tree levels, far from their buffer, and those saw up to
# 0.22 ns of clock-pin slew at tt, over the 0.15 ns that sign-off allows. Each register clock pin over
# 0.1 ns at tt moves to the nearest leaf of its clock that drives registers only. A clkbuf_4 beside
# each pin was tried first, and it made the pins 0.5 ns late.
set typical_scenes [sta::find_scenes tt_025C_1v80]
set slow_pins {}
foreach clock {clk hclk} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    foreach vertex [$pin vertices] {
      if {[$vertex slew_scenes_string rise $typical_scenes max 0 3] > 0.1} {
        lappend slow_pins [sta::sta_to_db_pin $pin] $clock
        break
      }
    }
  }
}
set register_leaves {}
foreach clock {clk hclk} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set leaf ""
    set registers_only 1
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set leaf [$other getInst]
      } elseif {![[$other getInst] isBlock] && [[$other getMTerm] getName] ne "CLK"} {
        set registers_only 0
      }
    }
    if {$leaf ne "" && $registers_only && [string match "sky130_fd_sc_hd__clkbuf*" [[$leaf getMaster] getName]]} {
      dict set register_leaves $clock [$leaf getName] $net
    }
  }
}
set moved 0
foreach {iterm clock} $slow_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  dict for {name net} [dict get $register_leaves $clock] {
    if {$net eq [$iterm getNet]} {
      continue
    }
    lassign [[[$block findInst $name] findITerm X] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  $iterm disconnect
  $iterm connect $nearest
  incr moved
}
estimate_parasitics -placement
puts "cts: moved $moved register clock pins over 0.1 ns of slew at tt to the nearest leaf"

# Balance leaves and lanes
set measure {estimate_parasitics -placement}
pad_leaves clk $slow_corner 0.3 5 $measure {}
pad_leaves hclk $slow_corner 0.3 5 $measure {}
balance_lanes $slow_corner $measure {}

# Keep the trunks on wide, spaced wires
create_ndr -name clock_trunk -spacing {*2} -width {*2}
set ruled [assign_trunk_rule [$block findNonDefaultRule clock_trunk]]
puts "cts: $ruled trunk nets carry the clock_trunk rule, [count_ruled_nets $block] nets carry a rule in all"
global_connect

# Read the constraints again on the built tree
# The port budgets now count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_constraints constraints/lpe_top/func.sdc
set_propagated_clock [all_clocks]

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement
report_top_clock cts "after the tree" $report_dir/cts_insertion_before_repair.rpt

# Repair slew, setup and hold with the test inputs free
# Shift paths then get hold repair too. The hold margin covers the gap between the placement estimate
# and extracted wires.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
repair_timing -setup -hold -setup_margin 0.2 -hold_margin 0.1 -repair_tns 100 -verbose
global_connect

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/cts_check.rpt
puts "cts: check_placement passed"

# Report timing with the test inputs held
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -fields {slew cap input_pins fanout} \
  -digits 3 > $report_dir/cts_paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -digits 3 >> $report_dir/cts_paths.rpt
report_top_clock cts "after repair" $report_dir/cts_insertion.rpt
foreach corner [list $slow_corner $fast_corner] {
  lassign [scene_slack $corner max] setup_wns setup_tns
  lassign [scene_slack $corner min] hold_wns hold_tns
  puts [format "cts: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns]
}
foreach port {clk hclk} {
  set cells [lsort -stride 2 -index 0 [clock_tree_cells $port]]
  puts "cts: $port tree: [join [lmap {cell count} $cells {string cat "$count $cell"}] {, }]"
}
puts "cts: [llength [get_cells -quiet leaf_pad*]] leaf pads, [llength [get_cells -quiet lane_pad*]] lane pads,\
  [llength [get_cells -quiet tree_pad*]] tree pads"
puts "cts: [llength [get_cells -filter "ref_name =~ sky130_fd_sc_hd__dly*" *]] delay cells in all"

write_db $build_dir/cts.odb
puts "cts: wrote $build_dir/cts.odb in [expr {[clock seconds] - $start}] s"
