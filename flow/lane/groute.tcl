# Lane global route

source flow/common/session.tcl
read_db_on_tree build/lane/cts.odb constraints/lpe_lane/func.sdc
file mkdir build/lane/reports

# Route on met1 to met4
# The top owns met5, where its straps land on the lane. Lower layers are derated harder, because cell
# pins and rails crowd met1 and pin access takes part of met2.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
pin_access
global_route -congestion_report_file build/lane/reports/groute_congestion.rpt -verbose

# Protect gates from long wires
# The 30% ratio margin leaves room for the detailed router's own detours.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
global_connect

# Repair on routed wire estimates with the test inputs free
# Repair follows the diodes, so their load is counted. The 40% margins cover the gap between these
# estimates and extracted wires and the diodes that the detailed router may still add, because a
# mux2i_1 with three diodes on its net ended 9% over its capacitance limit with 10% margins.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_design -slew_margin 40 -cap_margin 40

# Size up the heavily loaded drivers
# This repair_design reads no margin into its capacitance check: at 40% it left beat_column[0] at
# 94 fF of its 102.5 fF limit at ss on the release 1.1 lane, and the detailed route took it to 107 fF
# and 1.56 ns of slew at a load, over both limits in sign-off. So each driver over 75% of its own
# limit at ss on the current estimates takes the next drive strength of its family. The report is
# asked for one line more than there are pins, so a report that lists that many has been cut short
# and stops the stage. The count of drivers sized is returned.
proc size_loaded_drivers {round} {
  global slow_corner
  set pin_count [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]] + 1}]
  set_cmd_units -capacitance fF
  sta::set_cmd_unit_digits capacitance 4
  set report build/lane/reports/groute_capacitance_$round.rpt
  sta::redirect_file_begin $report
  sta::report_capacitance_checks NULL $pin_count 0 1 [sta::find_scenes $slow_corner] max
  sta::redirect_file_end
  set channel [open $report]
  set checks [read $channel]
  close $channel
  set_cmd_units -capacitance pF
  if {![regexp {max capacitance} $checks]} {
    error "groute: no capacitance check could be read from $report"
  }
  set listed [regexp -all -inline {Pin (\S+) \S+ \(corner [^)]*\)\s+max capacitance\s+([0-9.]+)\s+capacitance\s+([0-9.]+)} $checks]
  set lines [regexp -all -line {^Pin } $checks]
  if {$lines != [llength $listed] / 4 || $lines >= $pin_count} {
    error "groute: $report lists $lines pins, [expr {[llength $listed] / 4}] of them parsed, of $pin_count asked for"
  }
  puts "groute: capacitance of $lines driver pins read in round $round"
  set sized 0
  foreach {-> pin_name limit load} $listed {
    if {$load <= 0.75 * $limit} {
      continue
    }
    set inst_name [file dirname $pin_name]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || ![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family size]} {
      puts "groute: MISS, no cell to size for $pin_name ($load of $limit fF)"
      continue
    }
    set bigger ""
    foreach next {2 4 8 16} {
      if {$next > $size && [[ord::get_db] findMaster $family$next] ne "NULL"} {
        set bigger $family$next
        break
      }
    }
    if {$bigger eq ""} {
      puts "groute: MISS, $pin_name has no larger size ($load of $limit fF)"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    puts "groute: $pin_name at $load of $limit fF, [$inst getName] now a $bigger"
    incr sized
  }
  puts "groute: $sized drivers over 75% of their capacitance limit sized up in round $round"
  return $sized
}
size_loaded_drivers 1
repair_timing -setup -hold -setup_margin 0.2 -hold_margin 0.1 -repair_tns 100
global_connect

# Route again after the repair
# An incremental route of the repaired nets stopped on congestion (GRT-0232) where a full route of the
# same placement had none, so the whole lane is routed again.
detailed_placement
check_placement -verbose
global_route -congestion_report_file build/lane/reports/groute_congestion_repair.rpt

# Size again on the new routes
# The new global route can detour a net that the repair left short: on the release 1.1 lane it took
# the and2_1 driving beat_valid's D pin to 117 fF of wire and pins against a limit of 98.9 fF. Drivers
# over 75% of their limit are sized up, legalized and the lane routed again, until none is left or
# three rounds have passed.
for {set round 2} {$round <= 4} {incr round} {
  estimate_parasitics -global_routing
  if {[size_loaded_drivers $round] == 0} {
    break
  }
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file build/lane/reports/groute_congestion_repair.rpt
}
check_antennas -report_file build/lane/reports/groute_antennas.rpt

# Report the clock tree's slew on the final routes
# The tree stage repairs the slew with margin, and a split here would add a stage to one branch
# only, so nets over 0.35 ns are listed and sign-off's limit of 0.40 ns judges the routed lane.
source flow/common/clock_tree.tcl
estimate_parasitics -global_routing
sta::worst_slack_cmd max
set tree_slew 0.0
foreach net [clock_tree_nets clk] {
  set slew [net_slew $net [sta::find_scenes $slow_corner]]
  set tree_slew [expr {max($tree_slew, $slew)}]
  if {$slew > 0.35} {
    puts "groute: MISS, clock net [$net getName] at [format %.3f $slew] ns of slew"
  }
}
puts "groute: clock tree slew at most [format %.3f $tree_slew] ns at $slow_corner"

# Report timing on routed wire estimates
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -digits 3 > build/lane/reports/groute_paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -digits 3 >> build/lane/reports/groute_paths.rpt
lassign [scene_slack $slow_corner max] setup_wns setup_tns
lassign [scene_slack $fast_corner min] hold_wns hold_tns
puts "groute: setup WNS [format %.3f $setup_wns] ns, TNS [format %.3f $setup_tns] ns at $slow_corner"
puts "groute: hold WNS [format %.3f $hold_wns] ns, TNS [format %.3f $hold_tns] ns at $fast_corner"

write_guides build/lane/route.guide
write_db build/lane/groute.odb
