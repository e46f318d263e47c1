# Top ECO, one antenna round

source flow/top/views.tcl
source flow/top/routing.tcl
source flow/top/eco_route.tcl
source flow/top/eco_wires.tcl
set round $::env(TOP_ROUND)
set last_round 6
set eco_dir $build_dir/eco
set done_file $eco_dir/antenna_done
read_db [expr {$round == 1 ? "$build_dir/eco_route.odb" : "$build_dir/eco_antenna.odb"}]
apply_kit_settings
set block [ord::get_db_block]
set start [clock seconds]

# Read the slow corner's parasitics of the routed top, then the constraints
# They serve the setup slack that a buffer needs. The ECO session renamed the nets as the extraction
# did, and nets that the ECO or an earlier round made have no parasitics here.
read_spef -corner $slow_corner $eco_dir/route_$slow_corner.spef
set ::clock_tree_built 1
read_constraints constraints/lpe_top/func.sdc

# Open the routing for changes, as the ECO session does
set_top_routing_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
set_thread_count 8

# Repair antennas on the new route
# Each round places diodes beside the gates that the routed check finds over the ratio, and routes
# only the nets on the new cells again, over the kept wires of all others. Every gate over its ratio
# gets the count of diodes that the kit's rule asks for at 1.2 times its ratio (read_antenna_report
# in flow/top/eco_wires.tcl), since the new route changes the wires. Release 1.0 gave one more to
# every gate, which on release 1.1's first detailed route (527 nets over the ratio, 574 gates) would
# have doubled the diodes of the first round. Release 1.0 also put a buf_8 in front of every gate
# still over from the fifth round on. That escalation is gone, and a gate that stays over is reported
# with the diodes that already stand beside it (see below). A gate on a long wire still gets a buffer
# where the rule asks for four diodes or more. The repair_antennas command is not used here, because
# it skips every net that carries a diode (GRT-0243). Routing the changed nets alone took release
# 1.0's second round from 19 nets to 4 in 331 s, where a round that routed the whole top from its
# guides brought about 18 new nets over the ratio each time. Each round has a session of its own,
# since a cell created after a detailed route in the same session stopped it (DRT-0073).
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set antenna_buffer sky130_fd_sc_hd__buf_8
set buffer_slack 0.4
set own_diodes 0
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
puts "eco: $antenna_nets antenna nets before repair round $round"
if {$antenna_nets == 0} {
  puts "eco: no net over the antenna ratio"
  write_db $build_dir/eco_antenna.odb
  close [open $done_file w]
  exit
}

# Read the gates over the ratio, with the diodes that each needs
set needed [read_antenna_report $report_dir/eco_antennas.rpt $antenna_nets eco]

# Place the diodes beside their gates
# A gate whose net already has a diode of an earlier round within 10 um of it is counted: such a gate
# stays over because the router joined that diode to the net on another piece of metal than the
# gate's own.
global_route -start_incremental -allow_congestion
set new_diodes {}
set buffered 0
set again 0
dict for {pin_name count} $needed {
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set gate [$block findInst $inst_name]
  if {$gate eq "NULL"} {
    set gate [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$gate eq "NULL"} {
    error "eco: no instance for the antenna report's pin $pin_name"
  }
  set iterm [$gate findITerm [string map {\\ {}} [string range $pin_name [expr {$slash + 1}] end]]]
  if {$iterm eq "NULL"} {
    error "eco: no pin for the antenna report's pin $pin_name"
  }
  lassign [$iterm getAvgXY] found x y
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2" &&
        ![string match "eco_diode_${round}_*" [[$other getInst] getName]]} {
      lassign [$other getAvgXY] found diode_x diode_y
      if {abs($diode_x - $x) + abs($diode_y - $y) < [ord::microns_to_dbu 10]} {
        incr again
        puts "eco: $pin_name is over the ratio with a diode [[$other getInst] getName] beside it"
        break
      }
    }
  }
  # A gate that needs four diodes or more stands on a long wire: if its setup slack allows, it gets a
  # buf_8 beside it, whose input has 4.7 times the gate area of a register D pin, and one diode on
  # the long wire at that input. On release 1.1's first ECO route, 104 of the 600 gates over the ratio
  # needed 4 to 22 diodes each (1,114 of the round's 1,610), most of them bank station registers at
  # the end of the crossbar's write legs. A clock net gets diodes only, since a buffer would add a
  # stage to a branch that the tree stages and the ECO have balanced.
  if {$count >= 4 && [[$gate getMaster] getType] eq "CORE" && [$net getSigType] ne "CLOCK"} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 1 && [get_property $pin slack_max] >= $buffer_slack} {
      insert_buffer -buffer_cell $antenna_buffer -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_antenna_$round -net_name eco_antenna_net_$round
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend new_diodes [$driver getInst]
        }
      }
      incr buffered
      set count 1
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    set diode [odb::dbInst_create $block $diode_master eco_diode_${round}_$own_diodes]
    incr own_diodes
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend new_diodes $diode
  }
}
global_connect
legalize_only $block $new_diodes
set kept_guides [save_clock_guides $new_diodes]
global_route -end_incremental -allow_congestion
restore_clock_guides $kept_guides
puts "eco: $buffered gates buffered, [expr {[llength $new_diodes] - $buffered}] diodes placed beside [dict size $needed] gates of $antenna_nets nets, $again of the gates with a diode of an earlier step beside them"
set markers [route_changed_nets $block $new_diodes $report_dir/eco_drc.rpt]
puts "eco: $markers DRC markers after antenna round $round"

# Count what the round left
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
puts "eco: $antenna_nets antenna nets after round $round, [expr {[clock seconds] - $start}] s"
write_db $build_dir/eco_antenna.odb
if {$antenna_nets == 0 || $markers > 0 || $round >= $last_round} {
  close [open $done_file w]
  if {$antenna_nets > 0} {
    puts "eco: MISS, $antenna_nets nets over the antenna ratio, see $report_dir/eco_antennas.rpt"
  } else {
    puts "eco: no net over the antenna ratio"
  }
  if {$markers > 0} {
    puts "eco: MISS, $markers DRC markers after antenna round $round, see $report_dir/eco_drc.rpt"
  } else {
    puts "eco: no DRC markers after the antenna repair"
  }
}
