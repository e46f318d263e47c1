# Lane port budgets in the ECO's last step

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk back from a net through buffers to the first other driver
proc source_through_buffers {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "eco_budgets: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Read the lane's own mean insertion delay at one corner from the lane's report, in ns
proc lane_mean_insertion {corner} {
  set channel [open build/lane/reports/insertion_$corner.rpt]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$corner\\s+\[0-9.\]+\\s+(\[0-9.\]+)\\s" $text -> mean]} {
    error "eco_budgets: no mean insertion delay for $corner in build/lane/reports/insertion_$corner.rpt"
  }
  return $mean
}

set budget_cells {}
set budget_nets {}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Feed the lane reset pins from a mux of their own
# On the fourth round's top, repair_design had strung the core reset net into a chain of nine
# buffers, and the lanes' reset pins hung at its far end, 5.1 to 6.5 ns outside the lanes against
# their 4.0 ns input budget. A copy of the reset mux beside the reset synchronizer now drives one
# chain of buf_8 repeaters, at most 250 um apart, to each lane's pin buffer. The copy reads the same
# nets as the mux it copies, so the logic is unchanged. The new nets get no diode here. The check of
# the whole top after the setup step's route covers them, and the last rounds place diodes beside the
# gates that it finds over the ratio, as on any other net.
set root ""
set pin_buffers {}
foreach lane $lanes {
  set pin_buffer [[net_driver [[[$block findInst $lane] findITerm rst_n] getNet]] getInst]
  set source [source_through_buffers [[$pin_buffer findITerm A] getNet]]
  if {$root eq ""} {
    set root [$source getInst]
  } elseif {[$source getInst] ne $root} {
    error "eco_budgets: the lane reset pins come from [[$source getInst] getName] and [$root getName]"
  }
  lappend pin_buffers $pin_buffer
}
set root_master [$root getMaster]
if {![string match sky130_fd_sc_hd__mux2_* [$root_master getName]]} {
  error "eco_budgets: the lane reset source [$root getName] is a [$root_master getName], not a mux"
}
set synchronizer [[source_through_buffers [[$root findITerm A0] getNet]] getInst]
lassign [$synchronizer getLocation] source_x source_y
set mux [odb::dbInst_create $block $root_master eco_reset_mux]
$mux setLocation $source_x $source_y
$mux setPlacementStatus PLACED
foreach input {A0 A1 S} {
  set net [[$root findITerm $input] getNet]
  if {$input eq "A0"} {
    set net [[$synchronizer findITerm Q] getNet]
  }
  [$mux findITerm $input] connect $net
}
set feed [odb::dbNet_create $block eco_reset_feed]
[$mux findITerm X] connect $feed
lappend budget_cells $mux
lassign [[$mux findITerm X] getAvgXY] found source_x source_y
set spacing [ord::microns_to_dbu 250]
set repeaters 0
foreach lane $lanes pin_buffer $pin_buffers {
  set input [$pin_buffer findITerm A]
  set old_net [$input getNet]
  lappend budget_nets $old_net
  $input disconnect
  $input connect $feed

  # Take up the old net's wire, which still runs to the pin buffer
  # The antenna check before the route would otherwise find gates over the ratio on that stale wire.
  set old_wire [$old_net getWire]
  if {$old_wire ne "NULL"} {
    odb::dbWire_destroy $old_wire
  }

  # Repeat the feed along an L from the mux, vertical first, placing from the lane end
  # The last repeater stands 20 um short of the pin buffer. With 185 um of wire before it, the
  # pin buffer's small input broke the met1 side-area ratio although a diode stood beside it.
  lassign [$input getAvgXY] found pin_x pin_y
  set rise [expr {abs($pin_y - $source_y)}]
  set length [expr {$rise + abs($pin_x - $source_x)}]
  set reach [expr {$length - [ord::microns_to_dbu 20]}]
  set count [expr {int(ceil(double($reach) / $spacing))}]
  set load [get_pins [$pin_buffer getName]/A]
  for {set index $count} {$index >= 1} {incr index -1} {
    set along [expr {double($reach) * $index / $count}]
    if {$along <= $rise} {
      set x $source_x
      set y [expr {$source_y + ($pin_y > $source_y ? $along : -$along)}]
    } else {
      set x [expr {$source_x + ($pin_x > $source_x ? $along - $rise : $rise - $along)}]
      set y $pin_y
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $load \
      -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] \
      -buffer_name eco_reset_repeater -net_name eco_reset_net
    set repeater [[net_driver [[sta::sta_to_db_pin $load] getNet]] getInst]
    lappend budget_cells $repeater
    set load [get_pins [$repeater getName]/A]
    incr repeaters
  }

  # Remove the old net's diodes at the pin buffer
  # An earlier check put them there for the old wire to the pin buffer. Left on the old net they would
  # draw its new route out to the pin buffer again.
  foreach iterm [$old_net getITerms] {
    set diode [$iterm getInst]
    if {[[$diode getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $pin_x) + abs($y - $pin_y) < [ord::microns_to_dbu 30]} {
        puts "eco_budgets: [$diode getName] taken off [$old_net getName] at [$pin_buffer getName]"
        odb::dbInst_destroy $diode
      }
    }
  }
  lappend budget_cells $pin_buffer
  puts "eco_budgets: $lane reset pin fed over [format %.0f [ord::dbu_to_microns $length]] um, $count repeaters"
}
puts "eco_budgets: [$mux getName] copies [$root getName] beside [$synchronizer getName], $repeaters repeaters"

# Delay the lane inputs short of the hold budget
# The budget asks for at least 0.1 ns outside the lane, counted from the mean clock arrival at its
# registers, which is the arrival at the lane's clock pin plus the lane's own mean insertion delay.
# Each input with less than 0.15 ns at a corner gets a delay cell in front of its pin. The cell must
# also keep the setup side of the budget: at most 4.0 ns outside the lane at the slow corner (5.0 ns
# for the scan head), counted the same way. The setup side is measured before the cell goes in and
# again after it. Release 1.0's cell in front of u_lane3/scan_in had checked only the top's own setup
# slack and left 0.424 ns of the scan head's 5.0 ns. The cells are tried from the longest delay down,
# and the first that leaves at least 0.1 ns of the setup side stays; if none does, the pin is a miss.
# On the second pilot of release 1.2 the only cell then tried (dlygate4sd3_1, 1.29 ns at ss) would
# have left 0.074 ns of the scan head's budget, so u_lane3/scan_in kept no cell and ended 0.076 ns
# outside at ff against 0.1 ns.
set hold_budget 0.15
set setup_margin 0.1
set delay_ladder {
  sky130_fd_sc_hd__dlygate4sd3_1
  sky130_fd_sc_hd__dlygate4sd2_1
  sky130_fd_sc_hd__dlygate4sd1_1
  sky130_fd_sc_hd__clkdlybuf4s15_1
}
set delayed 0
foreach corner [list $slow_corner $fast_corner] {
  set lane_mean($corner) [lane_mean_insertion $corner]
}

# Find how long a lane input's latest data arrives after the mean clock at the lane registers, at the slow corner, in ns
proc setup_outside {pin} {
  global slow_corner lane_mean
  set path_end [lindex [find_timing_paths -path_delay max -to $pin -scenes $slow_corner -group_path_count 1 \
    -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    error "eco_budgets: no setup path to [get_full_name $pin] at $slow_corner"
  }
  # The capture clock path's arrival is its latency, without the edge.
  set clock_arrival [sta::time_sta_ui [[$path_end target_clk_path] arrival]]
  return [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $clock_arrival - $lane_mean($slow_corner)}]
}

foreach corner [list $slow_corner $fast_corner] {
  foreach lane $lanes {
    foreach pin [get_pins -filter "direction == input" $lane/*] {
      set name [get_full_name $pin]
      if {$name in [list $lane/clk $lane/rst_n]} {
        continue
      }
      set path_end [lindex [find_timing_paths -path_delay min -to $pin -scenes $corner -group_path_count 1 \
        -endpoint_path_count 1] 0]
      if {$path_end eq ""} {
        continue
      }
      set clock_arrival [sta::time_sta_ui [[$path_end target_clk_path] arrival]]
      set outside [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $clock_arrival - $lane_mean($corner)}]
      if {$outside >= $hold_budget} {
        continue
      }
      set input_budget [expr {$name eq "$lane/scan_in" ? 5.0 : 4.0}]
      set before [setup_outside $pin]
      set db_pin [sta::sta_to_db_pin $pin]
      set old_net [$db_pin getNet]
      set pin_buffer [[net_driver $old_net] getInst]
      lassign [$pin_buffer getLocation] x y
      insert_buffer -buffer_cell [lindex $delay_ladder 0] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_budget_delay -net_name eco_budget_delay_net
      set delay [[net_driver [$db_pin getNet]] getInst]
      set tried {}
      set kept ""
      foreach cell $delay_ladder {
        if {[[$delay getMaster] getName] ne $cell} {
          set master [[ord::get_db] findMaster $cell]
          if {$master eq "NULL"} {
            error "eco_budgets: no master $cell"
          }
          $delay swapMaster $master
        }
        set after [setup_outside $pin]
        lappend tried [format "%s %.3f" [string map {sky130_fd_sc_hd__ ""} $cell] $after]
        if {$after <= $input_budget - $setup_margin} {
          set kept $cell
          break
        }
      }
      if {$kept eq ""} {
        set delay_net [$db_pin getNet]
        $db_pin disconnect
        $db_pin connect $old_net
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        puts [format "eco_budgets: MISS, %s has %.3f ns outside at %s, and every delay cell would take its setup side from %.3f ns past %.1f less %.1f (%s)" \
          $name $outside $corner $before $input_budget $setup_margin [join $tried ", "]]
        continue
      }
      lappend budget_cells $delay $pin_buffer
      incr delayed
      puts [format "eco_budgets: %s in front of %s, %.3f ns outside at %s; setup side %.3f to %.3f ns of %.1f" \
        [string map {sky130_fd_sc_hd__ ""} $kept] $name $outside $corner $before $after $input_budget]
    }
  }
}
puts "eco_budgets: $delayed lane inputs delayed for the hold budget"
