# Top global route

source flow/top/views.tcl
source flow/top/clock.tcl
source flow/top/routing.tcl
source flow/top/lane_budgets.tcl
read_db $build_dir/cts.odb
apply_kit_settings
set ::clock_tree_built 1
read_constraints constraints/lpe_top/func.sdc
set_propagated_clock [all_clocks]
hold_lane_budgets 0.3
set block [ord::get_db_block]
set start [clock seconds]

# Set layers and derating
set_top_routing_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# Count the nets that keep a non-default rule
# While overflow remains, the router takes the rule off one congested net at a time and routes the
# top again, so this count bounds those extra rounds. The tree stage gives a rule to the trunks and to
# the upper levels of the trees only.
set ruled [count_ruled_nets $block]
puts "groute: $ruled clock nets keep their non-default rule"

# Set up the detailed placer
# The placement is already legal. Inserting a buffer while an incremental route is open legalizes it
# with the detailed placer, which stops with SIGFPE in pointOffMacro until it has run once in the
# session.
detailed_placement

# Route once
# Overflow is allowed, so that the congestion map shows where the floorplan is short of tracks and
# a pass reaches GDS with its misses measured. On the first full pass, with thousands of gcells over,
# rip-up rounds took one to two minutes each and twenty left the overflow in place, so five were run.
# On release 1.2's third pilot the five rounds left 8 gcells one track over, at channel mouths and in
# the north strip at the near column's west end; on the same tree-stage database the router's default
# of 50 rounds ended at 0 after its tenth round, in 47 s against 21 s.
file delete -force $report_dir/congestion.rpt
pin_access
tee -file $report_dir/groute.rpt \
  "global_route -verbose -allow_congestion -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt"

# Sort overflow by floorplan region
# Regions are taken from the placed lanes and macros, so the summary follows the floorplan.
set lane_x1 0.0
set column_edges {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
  lappend macro_boxes [list $x0 $y0 $x1 $y1]
  if {[$master getName] eq "lpe_lane"} {
    set lane_x1 [expr {max($lane_x1, $x1)}]
  } else {
    dict set column_edges $x0 $x1
  }
}
lassign [lsort -real [dict keys $column_edges]] near_x0 far_x0
set near_x1 [dict get $column_edges $near_x0]
set far_x1 [dict get $column_edges $far_x0]
proc region_of {x y} {
  global lane_x1 near_x0 near_x1 far_x0 far_x1 macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return "over a macro"
    }
  }
  if {$x < $lane_x1} {
    return "west strip and lane channels"
  } elseif {$x < $near_x0} {
    return "spine"
  } elseif {$x < $near_x1} {
    return "near column channels"
  } elseif {$x < $far_x0} {
    return "middle channel"
  } elseif {$x < $far_x1} {
    return "far column channels"
  }
  return "east strip"
}

# Draw the congestion map
save_image -width 1200 -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $build_dir/groute_congestion.png

# Count congested gcells by region and layer
# The heat map holds the usage of every gcell on each layer, where the router's marker file stops
# at 10,000 markers of each kind. A map is filled by drawing it, so each layer is drawn once. The
# count is taken after the first route and again at the end of the stage.
proc tally_congestion {suffix} {
  global report_dir
  set layers {met1 met2 met3 met4 met5}
  set tally {}
  foreach layer $layers {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    save_image -width 300 -display_option {{Heat Maps/Routing Congestion} true} $report_dir/congestion${suffix}_$layer.png
    gui::dump_heatmap Routing $report_dir/congestion${suffix}_$layer.csv
    set channel [open $report_dir/congestion${suffix}_$layer.csv]
    gets $channel
    set rows 0
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] x0 y0 x1 y1 usage
      set region [region_of [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
      dict incr tally "$region,gcells,$layer"
      if {$usage > 100.0} {
        dict incr tally "$region,over,$layer"
        if {$suffix ne ""} {
          puts [format "groute: over 100%% on %s at (%.1f, %.1f) in %s" $layer $x0 $y0 $region]
        }
      }
      incr rows
    }
    close $channel
    if {!$rows} {
      error "groute: the $layer congestion map is empty"
    }
  }
  set summary [open $report_dir/groute_regions$suffix.rpt w]
  puts $summary "gcells over 100% usage, by region and layer"
  puts $summary [format "%-30s %8s %7s %7s %7s %7s %7s" region gcells {*}$layers]
  foreach region {"west strip and lane channels" spine "near column channels" "middle channel" \
      "far column channels" "east strip" "over a macro"} {
    if {![dict exists $tally "$region,gcells,met1"]} {
      continue
    }
    set counts {}
    foreach layer $layers {
      lappend counts [expr {[dict exists $tally "$region,over,$layer"] ? [dict get $tally "$region,over,$layer"] : 0}]
    }
    puts $summary [format "%-30s %8d %7d %7d %7d %7d %7d" $region [dict get $tally "$region,gcells,met1"] {*}$counts]
  }
  close $summary
  puts "groute: congestion by region and layer in $report_dir/groute_regions$suffix.rpt"
}
tally_congestion ""

# Read the total overflow from a routing log
proc read_overflow {log} {
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)$} $text -> overflow]} {
    error "groute: no total overflow line in $log"
  }
  return $overflow
}

# Legalize, route the nets that changed since the incremental route was opened, and report overflow
proc route_changes {step} {
  global report_dir
  detailed_placement
  set log $report_dir/groute_$step.rpt
  tee -file $log "global_route -end_incremental -verbose -allow_congestion"
  set overflow [read_overflow $log]
  puts "groute: total overflow $overflow after $step"
  return $overflow
}

# Route what a repair changed
# The repairs run on global-route parasitics and route the nets they touch as they go. The incremental
# route opened after them covers the cells that legalization moves.
proc route_repair {step} {
  global_route -start_incremental
  return [route_changes $step]
}

# Open and close the clock balancing edits
# A buffer inserted while the parasitics come from global routes routes its nets again at once, which
# took minutes a buffer around the overflow. The buffers of a round therefore go in on placement
# estimates inside an incremental route, and the next round measures on the routes that closing it
# leaves. A buffer inserted outside an incremental route is unknown to the router, which then crashed
# in addDirtyNet while legalization moved it.
set edits_open 0
proc open_edits {} {
  global edits_open
  estimate_parasitics -placement
  global_route -start_incremental
  set edits_open 1
}
proc close_edits {} {
  global edits_open overflow
  if {$edits_open} {
    set overflow [route_changes balance]
    set edits_open 0
  }
}

# Report the overflow
set overflow [read_overflow $report_dir/groute.rpt]
if {$overflow > 0} {
  puts "groute: MISS, total overflow $overflow, see $report_dir/groute_regions.rpt and $build_dir/groute_congestion.png"
} else {
  puts "groute: total overflow 0"
}
puts "groute: first route took [expr {[clock seconds] - $start}] s"

# Balance the clock trees on routed wires
# Detours and wire lengths that placement did not see move the branches apart, so branches and lanes
# are balanced again on global-route parasitics, as in the tree stage but with fewer rounds.
estimate_parasitics -global_routing
report_top_clock groute "on global routes" $report_dir/groute_insertion_routed.rpt
# The clock-path slew is repaired first, to 0.35 ns on these routes, since a split net moves its branch.
set measure {close_edits; estimate_parasitics -global_routing}
repair_clock_slew 0.35 $slow_corner 4 $measure open_edits
# Pad the core clock's branches to a 0.3 ns window here and in the ECO, against 0.2 ns in the tree
# stage. With 0.2 ns, pads that overshot raised the latest sink in later rounds, and these two stages
# added 552 of the tree's 707 pads, 1.7 mW of the top's own power, while the flat skew ended at
# 0.333 ns against its 0.7 ns limit.
pad_branches clk [find_one_inst core_tap*] $slow_corner 0.3 5 $measure open_edits
pad_branches hclk [find_one_inst hclk_root*] $slow_corner 0.15 5 $measure open_edits
balance_lanes $slow_corner $measure open_edits
close_edits
estimate_parasitics -global_routing
report_top_clock groute "balanced on global routes" $report_dir/groute_insertion.rpt
puts "groute: trees balanced at [expr {[clock seconds] - $start}] s, $::clock_buffers_moved_off_macros clock buffers placed at a load pin, their loads' centre being inside a macro, $::clock_buffers_moved_around_macros buffers for one load halfway round a macro"

# Repair slew, capacitance and fanout on routed wires
# The test inputs are free while repair runs, as in the tree stage.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_design -slew_margin 20
set overflow [route_repair electrical]

# Repair setup, then hold
# The hold margin is smaller than the tree stage's, since the wires are now routed.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
set overflow [route_repair setup]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05 -verbose
set overflow [route_repair hold]

# Repair slew once more
# Setup repair rebuffers without looking back at slew: on the second round a rebuffer cell 1.5 mm from
# the res_ready input buffer left that net at 1.1 ns of slew in sign-off.
estimate_parasitics -global_routing
repair_design -slew_margin 20
set overflow [route_repair electrical_after_timing]

# Repair antennas last
# The repair routes its own changes again, so no incremental route follows it. Repaired ahead of
# timing repair with an incremental route of its own, 2,141 jumpers and 4,485 diodes stopped that
# route with GRT-0232. The repair takes the nets that the global route's antenna check finds over the
# kit's ratio, with no margin: it lifts a gate's wire to a higher layer by a jumper where it can, and
# puts a diode beside the gate where a jumper does not serve. The detailed route differs from the
# global one, and the ECO's antenna rounds repair the nets that the routed check then finds. Release
# 1.0 repaired here with a margin of 30% and then put a diode beside every gate input on each net with
# a jumper or a span over 150 um (28,198 diodes on 9,879 nets); those diodes were 17.5% of the top's
# cell area and loaded the clock tree, and most stood on nets that no check had found over the ratio.
# The pin buffers' nets are released first: timing repair is over, and the repair may need a diode
# on one of them (ODB-0373 on a kept net).
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 0 -allow_congestion
global_connect
check_antennas -report_file $report_dir/groute_antennas.rpt
check_placement -verbose -report_file_name $report_dir/groute_check.rpt
puts "groute: repairs done at [expr {[clock seconds] - $start}] s"

# Check that every signal net has a route
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {![llength [$net getGuides]]} {
    incr unrouted
  }
}
if {$unrouted} {
  error "groute: $unrouted signal nets have no global route"
}

# Report timing on routed wire estimates with the test inputs held
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -digits 3 > $report_dir/groute_paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -digits 3 >> $report_dir/groute_paths.rpt
report_top_clock groute "after repair on global routes" $report_dir/groute_insertion_final.rpt
foreach corner [list $slow_corner $fast_corner] {
  lassign [scene_slack $corner max] setup_wns setup_tns
  lassign [scene_slack $corner min] hold_wns hold_tns
  puts [format "groute: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns]
}
if {$overflow > 0} {
  puts "groute: MISS, total overflow $overflow at the end of the stage"
  tally_congestion _final
}

write_guides $build_dir/route.guide
write_db $build_dir/groute.odb
puts "groute: wrote $build_dir/groute.odb in [expr {[clock seconds] - $start}] s"
