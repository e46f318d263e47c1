# Top clock tree

source flow/top/views.tcl
source flow/top/clock.tcl
source flow/top/routing.tcl
source flow/top/lane_budgets.tcl
read_db $build_dir/place.odb
apply_kit_settings
read_constraints constraints/lpe_top/func.sdc
set_routing_layers -signal met1-met5 -clock met2-met5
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

# Build the core tap and the east tap
# All top registers on clk west of the middle channel hang on one tap at their middle, and the tree
# builder grows one tree from it. Four row taps, one for each lane's level of the spine and its macro
# row, gave trees four times wider than tall whose branches into the macro channels reached 0.22 ns of
# slew at the typical corner. The taps are buf_16, because the tree builder skips a net that a clock
# buffer already drives (CTS-0105).
# The registers east of the middle channel (the far column's bank stations and the result output
# stage in the east strip) hang on a tap of their own at their middle, and the builder grows a second
# tree from it. With one tree for the whole core, the builder reached bank 6's and 7's read stations
# through the middle channel and 600 um of wire east along the channel between rows 0 and 1, and the
# tree stage's slew repair split that path at its median loads (from 0.539 ns), which sent it south
# and back north: those stations arrived at 5.218 ns at ss, every other sink at 4.533 ns at most, and
# the balance padded all branches up to them (release 1.2's fourth pilot; the second pilot's tree,
# 6.144 ns flat after routing, had the same latest sinks). Once both trees are built, the east tap is
# fed from the core tap's output, so it is one branch under the core tap that the balance pads as a
# whole.
set sram_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    set box [$inst getBBox]
    dict set sram_columns [$box xMin] [$box xMax]
  }
}
if {[dict size $sram_columns] != 2} {
  error "cts: found SRAMs at [dict size $sram_columns] column edges, expected 2"
}
lassign [lsort -integer [dict keys $sram_columns]] near_column_x far_column_x
set east_x [expr {([dict get $sram_columns $near_column_x] + $far_column_x) / 2}]
foreach side {core east} {
  set tap_pins($side) {}
  set sum_x($side) 0.0
  set sum_y($side) 0.0
}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set side [expr {$x >= $east_x ? "east" : "core"}]
  set sum_x($side) [expr {$sum_x($side) + [ord::dbu_to_microns $x]}]
  set sum_y($side) [expr {$sum_y($side) + [ord::dbu_to_microns $y]}]
  lappend tap_pins($side) [timer_pin [$iterm getInst] [[$iterm getMTerm] getName]]
}
foreach side {core east} {
  if {![llength $tap_pins($side)]} {
    error "cts: no $side register on clk"
  }
  set tap_location($side) [list [expr {$sum_x($side) / [llength $tap_pins($side)]}] \
    [expr {$sum_y($side) / [llength $tap_pins($side)]}]]
}
set core_pins $tap_pins(core)
set core_tap [insert_clock_buffer -net [$clock_net getName] -load_pins $core_pins \
  -buffer_cell sky130_fd_sc_hd__buf_16 -location $tap_location(core) -buffer_name core_tap -net_name core_clock]
puts [format "cts: core tap at (%.0f, %.0f) um for %d registers" {*}$tap_location(core) [llength $core_pins]]
set east_tap [insert_clock_buffer -net [$clock_net getName] -load_pins $tap_pins(east) \
  -buffer_cell sky130_fd_sc_hd__buf_16 -location $tap_location(east) -buffer_name east_tap -net_name east_clock]
puts [format "cts: east tap at (%.0f, %.0f) um for %d registers east of x %.0f um" {*}$tap_location(east) \
  [llength $tap_pins(east)] [ord::dbu_to_microns $east_x]]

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

# Build the core, east and hclk trees
# The builder is given only the nets below the two taps and the hclk root, so the trunks stay as
# built. Two levels of sink clustering, at most 16 sinks within 60 um a cluster, each on a clkbuf_8,
# give leaves of like load; release 1.0's tree put clkbuf_16 on 608 leaves of 6.8 registers on
# average, and its 334 dummy loads balanced the builder's levels with more load on the tree. Here the
# builder adds no dummy loads, the branches take clkbuf_8 and clkbuf_16, and the upper half of each
# tree's levels gets the builder's own non-default rule. Measured on release 1.0's placement with the
# tree estimate at tt and default activity: 20.4 mW of clock power without leaf pads for the release
# tree, 10.3 mW for the same tree on clkbuf_4 leaves without dummy loads.
set tree_nets [list [[[$core_tap findITerm X] getNet] getName] [[[$east_tap findITerm X] getNet] getName] \
  [[[$root(hclk) findITerm X] getNet] getName]]
set_placement_padding -masters $tie_cell -left 1 -right 1
clock_tree_synthesis -clk_nets $tree_nets -apply_ndr half -sink_clustering_enable -sink_clustering_levels 2 \
  -sink_clustering_size 16 -sink_clustering_max_diameter 60 -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8 \
  -dont_use_dummy_load -repair_clock_nets -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
puts "cts: core, east and hclk trees built in [expr {[clock seconds] - $start}] s"

# Feed the east tap from the core tap
set east_input [$east_tap findITerm A]
$east_input disconnect
$east_input connect [[$core_tap findITerm X] getNet]
puts "cts: east tap fed from [$core_tap getName]"

# Buffer the long tree wires
# A shorter limit than 1.2 mm also splits the trees' lower branches and skews them.
repair_clock_nets -max_wire_length 1200

# Hang each SRAM clock pin on the nearest register leaf
# The bank stations sit beside the SRAM pins, so a leaf is always close.
set leaves {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] eq "lpe_lane"} {
    continue
  }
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
# 0.13 ns at tt moves to the nearest leaf of its clock that drives registers only. A clkbuf_4 beside
# each pin was tried first, and it made the pins 0.5 ns late. With release 1.0's threshold of 0.1 ns,
# the clkbuf_8 leaves of 16 registers (up to 0.11 ns at tt) gave up 593 pins to their neighbours,
# whose load then broke 0.7 ns of slew at ss.
# Registers that the builder hung on a branch buffer, one that also drives clock buffers, move to
# the nearest leaf too: on release 1.0's placement they were the earliest sinks of the tree, up to
# 0.6 ns ahead of the leaves' registers.
# The timer counts a lane's clock pin as a register's, so a lane's own clock buffer looked like a
# register leaf. A trial with the east tap moved registers of the west strip onto it, outside both
# taps' trees, where they arrived 2.0 ns early, and the balance then padded the clk root in every round
# (latest sink 4.5 to 20.5 ns in eight rounds). A net with a lane on it is no leaf, and lane clock pins
# don't move.
set typical_scenes [sta::find_scenes tt_025C_1v80]
set slow_pins {}
set branch_pins 0
foreach clock {clk hclk} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "lpe_lane"} {
      continue
    }
    set on_branch 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal] && [string match "sky130_fd_sc_hd__clkbuf*" [[[$other getInst] getMaster] getName]]} {
        set on_branch 1
      }
    }
    if {$on_branch} {
      lappend slow_pins $iterm $clock
      incr branch_pins
      continue
    }
    foreach vertex [$pin vertices] {
      if {[$vertex slew_scenes_string rise $typical_scenes max 0 3] > 0.13} {
        lappend slow_pins $iterm $clock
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
      } elseif {[[[$other getInst] getMaster] getName] eq "lpe_lane"} {
        set registers_only 0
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
puts "cts: moved $moved register clock pins to the nearest leaf, $branch_pins of them from branch buffers and the rest over 0.13 ns of slew at tt"

# Keep the trees' slew under the clock-path limit
# The SDC holds every pin of both trees to 0.40 ns. Release 1.0's routed tree reached 0.589 ns at ss on
# the outputs of the builder's fourth level and 0.404 ns on the trunk from the clk root. Placement
# estimates read short of routed wires, so the tree stage repairs to 0.28 ns, before the branches are
# balanced, since a resized or split net moves its branch.
# Each round legalizes first, so that it measures the buffers where they will stand.
set measure {detailed_placement; estimate_parasitics -placement}
repair_clock_slew 0.28 $slow_corner 6 $measure {}

# Balance branches and lanes
pad_branches clk $core_tap $slow_corner 0.2 8 $measure {}
pad_branches hclk $root(hclk) $slow_corner 0.15 8 $measure {}
balance_lanes $slow_corner $measure {}

# Measure the slew again after the pads, and size any net still over
# A split here would add a stage that no later round balances, so this pass only sizes.
repair_clock_slew 0.30 $slow_corner 2 $measure {} 0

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
hold_lane_budgets 0.3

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
puts "cts: [llength [get_cells -quiet branch_pad*]] branch pads, [llength [get_cells -quiet {lane_pad* north_pad* south_pad*}]] lane pads,\
  [llength [get_cells -quiet tree_pad*]] tree pads"
puts "cts: [llength [get_cells -filter "ref_name =~ sky130_fd_sc_hd__dly*" *]] delay cells in all"
puts "cts: $::clock_buffers_moved_off_macros clock buffers placed at a load pin, their loads' centre being inside a macro; $::clock_buffers_moved_around_macros buffers for one load placed halfway round a macro"

write_db $build_dir/cts.odb
puts "cts: wrote $build_dir/cts.odb in [expr {[clock seconds] - $start}] s"
