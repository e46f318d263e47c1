# Top ECO, last rounds: mend what the setup step left

source flow/top/views.tcl
source flow/top/routing.tcl
source flow/top/eco_route.tcl
source flow/top/eco_wires.tcl
source flow/top/clock.tcl
source flow/top/eco_skew.tcl
set round $::env(TOP_ROUND)
set start [clock seconds]

# Read the setup step's route with its extraction
# The setup step routes its changed nets again, and a cell created after a detailed route in the same
# session stopped it (DRT-0073), so what that route leaves is mended in rounds of their own: on
# release 1.1's clean build the setup step ended with two nets over the antenna ratio, setup at ss at
# -0.023 ns on three endpoints and one pin at 0.764 ns of slew at ss.
open_eco_database $build_dir/eco.odb eco
set block [ord::get_db_block]
lassign [scene_slack $slow_corner max] setup_wns setup_tns
set antenna_nets [check_antennas -report_file $report_dir/eco_last_antennas.rpt]

# Find the drivers of pins over 0.7 ns of slew at ss, against sign-off's 0.75 ns
# The setup step's new cells and diodes load nets that the ECO session had repaired: on the clean
# build wire9668/A ended at 0.764 ns at ss.
set slew_drivers {}
set_max_transition 0.70 [current_design]
set slew_report $report_dir/eco_last_slew.rpt
report_check_types -scenes $slow_corner -max_slew -violators > $slew_report
set_max_transition 0.75 [current_design]
set channel [open $slew_report]
while {[gets $channel line] >= 0} {
  if {[string match "*(VIOLATED)*" $line]} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} {
      error "eco_last: cannot read the slew report line '$line'"
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      puts "eco_last: MISS, slew [format %.3f $slew] ns at $pin_name, on no net or a clock net"
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        dict set slew_drivers [$other getInst] $pin_name
      }
    }
  }
}
close $channel
puts [format "eco_last: round %d starts with setup WNS %.3f ns at %s, %d nets over the antenna ratio and %d drivers over 0.7 ns of slew" \
  $round $setup_wns $slow_corner $antenna_nets [dict size $slew_drivers]]
if {$setup_wns >= 0 && $antenna_nets == 0 && [dict size $slew_drivers] == 0} {
  puts "eco_last: nothing left to mend"
  close [open $build_dir/eco/last_done w]
  exit
}

# Delay the leaves of the registers that miss setup, and mend the gates over the antenna ratio
set_top_routing_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
global_route -start_incremental -allow_congestion
set cells {}
if {$setup_wns < 0} {
  set cells [delay_missing_leaves $block $slow_corner $fast_corner]
}
set cells [concat $cells [mend_antenna_gates $block $report_dir/eco_last_antennas.rpt eco_last]]
# A driver is sized up within its family; one that is already the largest, or a lane output, gets a
# buf_16 halfway to the centre of its loads, which then drives them.
dict for {driver pin_name} $slew_drivers {
  set bigger ""
  if {[regexp {^(sky130_fd_sc_hd__\w+?_)(\d+)$} [[$driver getMaster] getName] -> family size]} {
    foreach next {2 4 6 8 12 16} {
      if {$next > $size && [[ord::get_db] findMaster $family$next] ne "NULL" && "$family$next" ni $dont_use_cells} {
        set bigger $family$next
        break
      }
    }
  }
  if {$bigger ne ""} {
    $driver swapMaster [[ord::get_db] findMaster $bigger]
    lappend cells $driver
    puts "eco_last: slew at $pin_name; [$driver getName] now a $bigger"
    continue
  }
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  set driver_x ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    } elseif {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
    }
  }
  if {$driver_x eq "" || ![llength $loads]} {
    puts "eco_last: MISS, slew at $pin_name on a net without a cell driver or loads"
    continue
  }
  set location [list [ord::dbu_to_microns [expr {int(($driver_x + $sum_x / [llength $loads]) / 2)}]] \
    [ord::dbu_to_microns [expr {int(($driver_y + $sum_y / [llength $loads]) / 2)}]]]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $loads \
    -location $location -buffer_name eco_last_slew -net_name eco_last_slew_net]]
  lappend cells $buffer
  puts "eco_last: slew at $pin_name from [$driver getName]; a buf_16 halfway to its [llength $loads] loads"
}
global_connect
legalize_only $block $cells
check_placement -verbose -report_file_name $report_dir/eco_last_check.rpt
set kept_guides [save_clock_guides $cells]
global_route -end_incremental -allow_congestion
restore_clock_guides $kept_guides
set_thread_count 8
set markers [route_changed_nets $block $cells $report_dir/eco_last_drc.rpt]
set antenna_nets [check_antennas -report_file $report_dir/eco_last_antennas.rpt]
puts "eco_last: round $round placed [llength $cells] cells; $markers DRC markers and $antenna_nets nets over the antenna ratio after it"
if {$markers > 0} {
  puts "eco_last: MISS, $markers DRC markers, see $report_dir/eco_last_drc.rpt"
}
write_db $build_dir/eco.odb
puts "eco_last: wrote $build_dir/eco.odb in [expr {[clock seconds] - $start}] s"
