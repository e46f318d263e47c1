# Top ECO, antenna guard of the lanes' outputs
#
# check_antennas sees of a lane only its abstract, which has no antenna figures on its output pins. In
# the GDS, a lane's output net carries the lane's own metal behind the pin, on met3 where the pin
# stands, and the lane's driver joins that metal only through met4 where the lane's route climbs to
# it. While met3 is etched, the top's gates on such a net then see the lane's met3 and the top's met3
# with no diffusion, which the routed check never counts: the layout of commit c654e68 had
# wire6250/A on lane_wr_data[59] at a met3 ratio of 443 against 400. So every top-level gate that a
# lane output drives and that has no diode beside it yet gets one, which joins the gate's net from
# li1 on and lifts its limit from 400 to about 2,774 on every layer. The stage runs after the ECO's last rounds, so that no
# later buffer splits a guarded net, and routes only the nets that gain a diode. The route of those
# nets moves some wires of other nets too, so the rounds after the first mend the gates that the
# routed check then finds over the ratio, as the ECO's last rounds do (mend_antenna_gates in
# flow/top/eco_wires.tcl). Each round has a session of its own, since a cell created after a detailed
# route in the same session stopped it (DRT-0073).

source flow/top/views.tcl
source flow/top/routing.tcl
source flow/top/eco_route.tcl
source flow/top/eco_wires.tcl
source flow/top/clock.tcl
set round [expr {[info exists ::env(TOP_ROUND)] ? $::env(TOP_ROUND) : 1}]
set last_round 4
set done_file $build_dir/eco/guard_done
set start [clock seconds]

# Mend what the route of a round before left over the ratio
# The ECO's extraction serves the setup slack that a buffer needs; nets made since have none.
if {$round > 1} {
  open_eco_database $build_dir/eco_guard.odb eco
  set block [ord::get_db_block]
  set_top_routing_layers
  set_placement_padding -masters $tie_cell -left 1 -right 1
  set_thread_count 8
  global_route -start_incremental -allow_congestion
  set cells [mend_antenna_gates $block $report_dir/eco_guard_antennas.rpt eco_guard_$round]
  global_connect
  legalize_only $block $cells
  set kept_guides [save_clock_guides $cells]
  global_route -end_incremental -allow_congestion
  restore_clock_guides $kept_guides
  set markers [route_changed_nets $block $cells $report_dir/eco_guard_drc.rpt]
  set antenna_nets [check_antennas -report_file $report_dir/eco_guard_antennas.rpt]
  write_db $build_dir/eco_guard.odb
  puts "eco_guard: round $round, $markers DRC markers and $antenna_nets nets over the antenna ratio after the route, [expr {[clock seconds] - $start}] s"
  if {$antenna_nets == 0 || $markers > 0 || $round >= $last_round} {
    close [open $done_file w]
    if {$markers > 0} {
      puts "eco_guard: MISS, $markers DRC markers, see $report_dir/eco_guard_drc.rpt"
    }
    if {$antenna_nets > 0} {
      puts "eco_guard: MISS, $antenna_nets nets over the antenna ratio, see $report_dir/eco_guard_antennas.rpt"
    }
  }
  exit
}

read_db $build_dir/eco.odb
apply_kit_settings
set block [ord::get_db_block]

# The macros whose outputs are guarded
set guarded_masters {lpe_lane}
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]

set_top_routing_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
set_thread_count 8

# Find the gates on the lanes' output nets
# A lane output that reaches another macro or a port only has no top-level gate to guard.
set gates {}
set nets 0
set other_sinks 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $guarded_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    incr nets
    foreach sink [$net getITerms] {
      if {$sink eq $iterm || ![$sink isInputSignal]} {
        continue
      }
      set master [[$sink getInst] getMaster]
      if {[$master getName] eq [$diode_master getName]} {
        continue
      }
      if {[$master isBlock]} {
        incr other_sinks
        continue
      }
      # A gate with a diode of the ECO's rounds within 10 um on its net keeps that one alone: on
      # lane_rd_addr[10], a 508 um wire from lane 1 to a buf_12, a second diode and the new route
      # of the net took the slew at ss from within the limit to 0.776 ns against 0.75.
      lassign [$sink getAvgXY] found x y
      set beside 0
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq [$diode_master getName]} {
          lassign [$other getAvgXY] found diode_x diode_y
          if {abs($diode_x - $x) + abs($diode_y - $y) < [ord::microns_to_dbu 10]} {
            set beside 1
          }
        }
      }
      if {$beside} {
        incr kept
        continue
      }
      lappend gates $sink
    }
  }
}
if {$nets == 0} {
  error "eco_guard: found no output net of $guarded_masters"
}
puts "eco_guard: [llength $gates] top-level gates to guard on $nets lane output nets, $kept with a diode beside them already, $other_sinks macro pins left to their LEF"

# Place a diode beside each gate
global_route -start_incremental -allow_congestion
set new_diodes {}
foreach gate $gates {
  lassign [$gate getAvgXY] found x y
  set diode [odb::dbInst_create $block $diode_master eco_guard_diode_[llength $new_diodes]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect [$gate getNet]
  lappend new_diodes $diode
}
global_connect
legalize_only $block $new_diodes
set far 0
foreach gate $gates diode $new_diodes {
  lassign [$gate getAvgXY] found x y
  lassign [[$diode findITerm DIODE] getAvgXY] found diode_x diode_y
  if {abs($diode_x - $x) + abs($diode_y - $y) > [ord::microns_to_dbu 10]} {
    incr far
  }
}
set kept_guides [save_clock_guides $new_diodes]
global_route -end_incremental -allow_congestion
restore_clock_guides $kept_guides
puts "eco_guard: placed [llength $new_diodes] diodes, $far of them more than 10 um from their gate"

# Route the guarded nets again over the kept wires of all others
set markers [route_changed_nets $block $new_diodes $report_dir/eco_guard_drc.rpt]
set antenna_nets [check_antennas -report_file $report_dir/eco_guard_antennas.rpt]
write_db $build_dir/eco_guard.odb
puts "eco_guard: round 1, $markers DRC markers and $antenna_nets nets over the antenna ratio after the route, [expr {[clock seconds] - $start}] s"
if {$markers > 0} {
  puts "eco_guard: MISS, $markers DRC markers, see $report_dir/eco_guard_drc.rpt"
}
if {$antenna_nets == 0 || $markers > 0} {
  close [open $done_file w]
}
