# Top clock tree

source flow/top/views.tcl
source flow/top/clock.tcl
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

# Build the register trees of clk and hclk
# Two levels of sink clustering halve the spread of the stock core tree, from 1.0 to 0.5 ns at
# ss_100C_1v60.
set_placement_padding -masters $tie_cell -left 1 -right 1
clock_tree_synthesis -sink_clustering_enable -sink_clustering_levels 2 -repair_clock_nets \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
puts "cts: register trees built in [expr {[clock seconds] - $start}] s"

# Buffer the long tree wires
# The builder leaves some branches of the fabric tree 1 mm long, past the slew limit at the slow
# corner. A shorter limit than 1.2 mm also splits core branches and skews the core tree.
repair_clock_nets -max_wire_length 1200

# Drive each tree from a buffer at its clock port
# The port's driver would otherwise carry the wire to the middle of the die.
set core [$block getCoreArea]
foreach port {clk hclk} {
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set margin [ord::microns_to_dbu 10]
  set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - $margin)}]
  set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - $margin)}]
  set root_location($port) [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set root($port) [insert_clock_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location $root_location($port) -buffer_name ${port}_root -net_name ${port}_root]
}
set root_net [[$root(clk) findITerm X] getNet]
set tree_pins {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend tree_pins [timer_pin [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}

# Build the lane branch
# One buffer at the middle of the lane column's east edge feeds one buffer beside each lane's clock pin.
set lane_x 0.0
set lane_y 0.0
foreach iterm $lane_pins {
  lassign [$iterm getAvgXY] found x y
  set lane_x [expr {max($lane_x, [ord::dbu_to_microns $x])}]
  set lane_y [expr {$lane_y + [ord::dbu_to_microns $y] / [llength $lane_pins]}]
  $iterm connect $root_net
}
set lane_clock_pins [lmap iterm $lane_pins {timer_pin [$iterm getInst] clk}]
set lane_head [insert_clock_buffer -net [$root_net getName] -load_pins $lane_clock_pins \
  -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list [expr {$lane_x + 5.0}] $lane_y] \
  -buffer_name lane_clock -net_name lane_clock]
foreach iterm $lane_pins {
  set lane [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {[ord::dbu_to_microns $x] + 5.0}] [ord::dbu_to_microns $y]]
  insert_clock_buffer -load_pins [timer_pin [$iterm getInst] clk] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location $location -buffer_name ${lane}_clock -net_name ${lane}_clock
}
puts "cts: lane branch built from the root"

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

# Pad the early register leaves
# The builder's tree spreads the top registers over about 0.5 ns at the slow corner, mostly from a
# few leaves near the root and in the east strip. A clkbuf_2 in front of a leaf delays it by about
# 0.2 ns, so every leaf more than 0.3 ns ahead of the latest register gets one in each round.
for {set round 0} {$round < 5} {incr round} {
  set leaf_arrival {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    set leaf [get_full_name [$driver instance]]
    set time [expr {[dict get $corners $slow_corner] * 1e9}]
    if {![dict exists $leaf_arrival $leaf] || $time < [dict get $leaf_arrival $leaf]} {
      dict set leaf_arrival $leaf $time
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $leaf_arrival]]
  set padded 0
  dict for {name time} $leaf_arrival {
    set leaf [$block findInst $name]
    if {$time >= $latest - 0.3 || ![string match "sky130_fd_sc_hd__clkbuf*" [[$leaf getMaster] getName]]} {
      continue
    }
    # A clock buffer whose output drives nothing is one of the builder's dummy loads, not a branch.
    set branch 0
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match "sky130_fd_sc_hd__clkbuf*" [[$load getMaster] getName]]} {
        continue
      }
      set load_net [[$load findITerm X] getNet]
      if {$load_net ne "NULL" && [llength [$load_net getITerms]] > 1} {
        set branch 1
      }
    }
    if {$branch} {
      continue
    }
    set location [lmap value [$leaf getLocation] {ord::dbu_to_microns $value}]
    insert_clock_buffer -load_pins [timer_pin $leaf A] -buffer_cell sky130_fd_sc_hd__clkbuf_2 -location $location \
      -buffer_name leaf_pad -net_name leaf_pad
    incr padded
  }
  puts [format "cts: padded %d leaves more than 0.3 ns ahead of the latest register (%.3f ns)" $padded $latest]
  if {!$padded} {
    break
  }
  estimate_parasitics -placement
}

# Balance the lanes against the top registers
# A lane register sees its clock pin's latency plus the lane's own tree, so the lane branch or the
# top tree gets one more buffer at its head until the lanes' registers sit in the middle of the
# top's spread at the slow corner.
for {set pad 0} {$pad < 12} {incr pad} {
  set offset [lane_offset $slow_corner]
  puts [format "cts: lane registers %.3f ns before the middle of the top's spread at %s" $offset $slow_corner]
  if {abs($offset) <= 0.1} {
    break
  }
  if {$offset > 0} {
    set lane_head [insert_clock_buffer -load_pins [timer_pin $lane_head A] \
      -buffer_cell sky130_fd_sc_hd__clkbuf_2 -location [list [expr {$lane_x + 5.0}] $lane_y] \
      -buffer_name lane_pad -net_name lane_pad]
  } else {
    set tree_head [insert_clock_buffer -load_pins $tree_pins \
      -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location $root_location(clk) \
      -buffer_name tree_pad -net_name tree_pad]
    set tree_pins [timer_pin $tree_head A]
  }
  estimate_parasitics -placement
}
if {abs($offset) > 0.1} {
  error "cts: the lanes stay [format %.3f $offset] ns off the middle of the top's spread"
}
global_connect

# Read the constraints again on the built tree
# The port budgets now count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_constraints constraints/lpe_top/func.sdc
set_propagated_clock [all_clocks]

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement
report_top_clock "after the tree" $report_dir/cts_insertion_before_repair.rpt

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
report_top_clock "after repair" $report_dir/cts_insertion.rpt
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
