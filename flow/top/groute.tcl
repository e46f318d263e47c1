# Top global route

source flow/top/views.tcl
read_db $build_dir/cts.odb
apply_kit_settings
set ::clock_tree_built 1
read_constraints constraints/lpe_top/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Set layers and derating
# Signals may use met1 to met5. Power straps on met4 and met5 are already obstructions. The lower
# layers are derated more because cell pins and rails crowd them, but less than in the lane, since
# the spine is short of tracks and the detailed router can use what global routing leaves.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set_global_routing_layer_adjustment met5 0.05
set_placement_padding -masters $tie_cell -left 1 -right 1

# Take the tree's non-default rules off
# With overflow left, the router drops one clock net's rule at a time and routes the whole top again
# for each of the 23 nets that carry one, minutes a round.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route once
# Overflow is allowed, so that the congestion map shows where the floorplan is short of tracks and
# the first full pass reaches GDS with its misses measured. Rip-up rounds took one to two minutes
# each here and twenty left the overflow in place, so five are run.
file delete -force $report_dir/congestion.rpt
pin_access
tee -file $report_dir/groute.rpt \
  "global_route -verbose -allow_congestion -congestion_iterations 5 -congestion_report_file $report_dir/congestion.rpt"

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
# at 10,000 markers of each kind. A map is filled by drawing it, so each layer is drawn once.
set layers {met1 met2 met3 met4 met5}
set tally {}
foreach layer $layers {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  save_image -width 300 -display_option {{Heat Maps/Routing Congestion} true} $report_dir/congestion_$layer.png
  gui::dump_heatmap Routing $report_dir/congestion_$layer.csv
  set channel [open $report_dir/congestion_$layer.csv]
  gets $channel
  set rows 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 usage
    set region [region_of [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    dict incr tally "$region,gcells,$layer"
    if {$usage > 100.0} {
      dict incr tally "$region,over,$layer"
    }
    incr rows
  }
  close $channel
  if {!$rows} {
    error "groute: the $layer congestion map is empty"
  }
}
set summary [open $report_dir/groute_regions.rpt w]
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
puts "groute: congestion by region and layer in $report_dir/groute_regions.rpt"

# Report the overflow
set channel [open $report_dir/groute.rpt]
set text [read $channel]
close $channel
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ / \d+ / (\d+)$} $text -> overflow]} {
  error "groute: no total overflow line in $report_dir/groute.rpt"
}
if {$overflow > 0} {
  puts "groute: MISS, total overflow $overflow, see $report_dir/groute_regions.rpt and $build_dir/groute_congestion.png"
} else {
  puts "groute: total overflow 0"
}

# Leave the antennas to a later pass
# One round of repair placed 2,946 diodes, but rerouting their nets around the overflow took a pass
# of over two minutes at a time, and ten passes had not ended it, so the first full pass routes
# without diodes and counts the antennas left.

# Leave timing repair to the tree stage
# A second global route after repair took another forty rip-up rounds on this congested top, so the
# tree stage's repair stands.
check_antennas -report_file $report_dir/groute_antennas.rpt

# Report timing on routed wire estimates
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -digits 3 > $report_dir/groute_paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -digits 3 >> $report_dir/groute_paths.rpt
lassign [scene_slack $slow_corner max] setup_wns setup_tns
lassign [scene_slack $fast_corner min] hold_wns hold_tns
puts "groute: setup WNS [format %.3f $setup_wns] ns, TNS [format %.3f $setup_tns] ns at $slow_corner"
puts "groute: hold WNS [format %.3f $hold_wns] ns, TNS [format %.3f $hold_tns] ns at $fast_corner"

write_guides $build_dir/route.guide
write_db $build_dir/groute.odb
puts "groute: wrote $build_dir/groute.odb"
