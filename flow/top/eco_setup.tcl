# Top ECO, last step

source flow/top/views.tcl
source flow/top/routing.tcl
source flow/top/eco_route.tcl
source flow/top/eco_wires.tcl
source flow/top/clock.tcl
source flow/top/eco_skew.tcl
set start [clock seconds]

# Read the antenna rounds' route with its parasitics
open_eco_database $build_dir/eco_antenna.odb eco_antenna
set block [ord::get_db_block]
report_slack_before eco_setup

# Open the routing for changes, as the ECO session does
set_top_routing_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
global_route -start_incremental -allow_congestion

# Size cells on the setup paths
# The ECO session repairs setup to a 0.15 ns margin before it routes the whole top again, and the
# antenna rounds then add buffers and diodes. On the fourth round's ECO that left setup at ss at
# -0.055 ns on three endpoints (u_frame.lane_coef[10] the worst), against +0.057 ns on the routed
# top, so setup is repaired once more here on the extraction of the antenna rounds' database, with
# only the changed nets routed again. Only sizing is allowed, as in the ECO session, so that every
# changed net is one on a resized cell.
set masters {}
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_buffering -skip_vt_swap -skip_crit_vt_swap -verbose
set resized {}
foreach inst [$block getInsts] {
  if {![dict exists $masters $inst]} {
    error "eco_setup: [$inst getName] was added, where only sizing is allowed"
  }
  if {[[$inst getMaster] getName] ne [dict get $masters $inst]} {
    lappend resized $inst
  }
}
puts "eco_setup: [llength $resized] cells resized"

# Delay the clock of the leaves whose registers still miss setup
set skew_pads [delay_missing_leaves $block $slow_corner $fast_corner]

# Split the loads of nets over the slew limit into groups, each behind a buffer of its own
# On the fourth round's sign-off, 996 pins at ss were over 0.75 ns on ten nets, each a buf_8 that the
# ECO session had put halfway to 35 to 62 scan-enable pins and their as many diodes, over 160 to 680
# um. The input pins of such a net are halved along the longer side of their box until each group
# holds at most 16 pins; every group gets a buf_8 at its centre and a diode beside that buffer's
# input. Nets with fewer pins are left to the ECO session's sizing, and listed.
proc split_by_place {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set by [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $by $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]]
}
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set_max_transition 0.65 [current_design]
set slew_report $report_dir/eco_setup_slew.rpt
report_check_types -scenes $slow_corner -max_slew -violators > $slew_report
set_max_transition 0.75 [current_design]
set channel [open $slew_report]
set slew_nets {}
while {[gets $channel line] >= 0} {
  if {[string match "*(VIOLATED)*" $line]} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      error "eco_setup: cannot read the slew report line '$line'"
    }
    set pin [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      dict set slew_nets [$pin getNet] 1
    }
  }
}
close $channel
set split_cells {}
set split 0
foreach net [dict keys $slew_nets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= 16 || [$net getSigType] eq "CLOCK"} {
    puts "eco_setup: MISS, [$net getName] is over 0.65 ns of slew with [llength $loads] input pins, left as it is"
    continue
  }
  foreach group [split_by_place $loads 16] {
    set sum_x 0.0
    set sum_y 0.0
    set group_pins {}
    foreach load $group {
      lassign $load iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend group_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set x [expr {int($sum_x / [llength $group])}]
    set y [expr {int($sum_y / [llength $group])}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $group_pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_fanout -net_name eco_fanout_net
    lassign $group_pins first_pin
    set buffer_net [[sta::sta_to_db_pin $first_pin] getNet]
    foreach iterm [$buffer_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend split_cells [$iterm getInst]
      }
    }
    set diode [odb::dbInst_create $block $diode_master eco_fanout_diode_$split]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend split_cells $diode
    incr split
  }
}
puts "eco_setup: [dict size $slew_nets] nets over 0.65 ns of slew at $slow_corner, $split buffers for their load groups"

# Keep the lane port budgets
source flow/top/eco_budgets.tcl

# Mend the gates that the antenna rounds left over the ratio
set antenna_cells [mend_antenna_gates $block $report_dir/eco_setup_antennas_before.rpt eco_setup]
global_connect
set resized [concat $resized $skew_pads $split_cells $budget_cells $antenna_cells]

# Legalize the resized and new cells with every other cell held, then route their nets again
legalize_only $block $resized
check_placement -verbose -report_file_name $report_dir/eco_setup_check.rpt
set kept_guides [save_clock_guides $resized]
global_route -end_incremental -allow_congestion
restore_clock_guides $kept_guides
if {[llength $resized]} {
  set_thread_count 8
  set markers [route_changed_nets $block $resized $report_dir/eco_setup_drc.rpt $budget_nets]
} else {
  set markers 0
}

# Count markers and antennas on the result
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antenna_nets > 0} {
  puts "eco_setup: MISS, $antenna_nets nets over the antenna ratio, see $report_dir/eco_antennas.rpt"
} else {
  puts "eco_setup: no net over the antenna ratio"
}
if {$markers > 0} {
  puts "eco_setup: MISS, $markers DRC markers, see $report_dir/eco_setup_drc.rpt"
} else {
  puts "eco_setup: no DRC markers"
}
write_db $build_dir/eco.odb
puts "eco_setup: wrote $build_dir/eco.odb in [expr {[clock seconds] - $start}] s"
