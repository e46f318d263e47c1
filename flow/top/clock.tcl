# Top clock tree procedures

source flow/common/clock_tree.tcl

# Keep clock buffers out of the macros
# The shared slew repair puts each half of a split net on a buffer at its loads' centre. In the top
# that centre can fall inside an SRAM, and legalizing then takes the buffer to the SRAM's far edge: on
# the fourth pilot's placement with the east tap, two repeaters so stood at the die's south edge,
# 440 um from the leaf in the channel north of bank 7 that one of them drives, and those stations
# arrived 0.5 ns after the rest of the tree on global routes. In the top, a clock buffer for two or
# more loads whose place falls inside a macro goes to the place of its load pin nearest to the net's
# driver instead, so that no wire runs past its loads and back. Trials: moved to the load pin nearest
# to the loads' centre, it went to the far side of the loads as often (a 530 um detour and back in the
# north strip, 5.708 ns on global routes); moved onto its only load, a buffer for one load left the
# long wire in front of it, and the repair stacked five such buffers on one leaf. A buffer for one load
# goes halfway along the way round the macro (halfway_around_macro below). The lane has no macro, so
# its flow keeps the shared procedure as it is.
if {[info procs insert_clock_buffer_at] eq ""} {
  rename insert_clock_buffer insert_clock_buffer_at
}
proc insert_clock_buffer {args} {
  set at [lsearch -exact $args -location]
  set loads [lsearch -exact $args -load_pins]
  if {$at >= 0 && $loads >= 0 && [llength [lindex $args [expr {$loads + 1}]]] == 1} {
    set around [halfway_around_macro [lindex $args [expr {$at + 1}]] [lindex $args [expr {$loads + 1}]]]
    if {$around ne ""} {
      lset args [expr {$at + 1}] $around
      incr ::clock_buffers_moved_around_macros
    }
  }
  if {$at < 0 || $loads < 0 || [llength [lindex $args [expr {$loads + 1}]]] < 2} {
    return [insert_clock_buffer_at {*}$args]
  }
  lassign [lindex $args [expr {$at + 1}]] x y
  set block [ord::get_db_block]
  set point_x [ord::microns_to_dbu $x]
  set point_y [ord::microns_to_dbu $y]
  set inside ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$point_x > [$box xMin] && $point_x < [$box xMax] && $point_y > [$box yMin] && $point_y < [$box yMax]} {
      set inside [$inst getName]
      break
    }
  }
  if {$inside ne ""} {
    set pins [lindex $args [expr {$loads + 1}]]
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found point_x point_y
        set driver [[$iterm getInst] getName]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set point_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set point_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set driver [$bterm getName]
      }
    }
    if {$driver eq ""} {
      error "insert_clock_buffer: the loads of a buffer inside $inside have no driver"
    }
    set nearest ""
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $point_x) + abs($pin_y - $point_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "insert_clock_buffer: no load pin for a buffer inside $inside"
    }
    lset args [expr {$at + 1}] $nearest
    incr ::clock_buffers_moved_off_macros
  }
  return [insert_clock_buffer_at {*}$args]
}
if {![info exists ::clock_buffers_moved_off_macros]} {
  set ::clock_buffers_moved_off_macros 0
}
if {![info exists ::clock_buffers_moved_around_macros]} {
  set ::clock_buffers_moved_around_macros 0
}

# Place a buffer for one load halfway along the way round a macro
# The slew repair puts the buffer of a half with one load halfway between the net's driver and that
# load. Where that point falls inside an SRAM and the load lies outside it, the wire has to go round
# the SRAM, and legalizing took the buffer to the SRAM's nearest edge, next to one end of the wire: in
# the clean build of commit e0ad9d4, clock_repeater10066 should have stood halfway between
# clkbuf_4_7_0_core_clock9713 (1428, 549), south of bank 2, and its load (1549, 998), north of it; it
# stood at (1491, 993), so its driver's net ran 1.06 mm round the SRAM alone, and sign-off's
# extraction read 0.403 ns at its input against the 0.40 ns limit (the ECO's had read 0.409 ns and
# listed it, since that driver is already a clkbuf_16). This returns the point halfway along the
# shortest path of three legs from the driver to the load that runs 5 um outside the macro's side,
# or an empty string where the given point is not inside a macro, the load is inside that macro (an
# SRAM clock pin), or the net has no driver.
proc halfway_around_macro {location pins} {
  set block [ord::get_db_block]
  lassign $location x y
  set point_x [ord::microns_to_dbu $x]
  set point_y [ord::microns_to_dbu $y]
  set macro ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$point_x > [$box xMin] && $point_x < [$box xMax] && $point_y > [$box yMin] && $point_y < [$box yMax]} {
        set macro $inst
        break
      }
    }
  }
  if {$macro eq ""} {
    return ""
  }
  set box [$macro getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set load [sta::sta_to_db_pin [lindex $pins 0]]
  lassign [$load getAvgXY] found load_x load_y
  if {$load_x >= $x0 && $load_x <= $x1 && $load_y >= $y0 && $load_y <= $y1} {
    return ""
  }
  set net [$load getNet]
  set driver_x ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
    }
  }
  if {$driver_x eq ""} {
    foreach bterm [$net getBTerms] {
      set pin_box [[lindex [$bterm getBPins] 0] getBBox]
      set driver_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set driver_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
  }
  if {$driver_x eq ""} {
    return ""
  }
  # Candidate paths: a vertical leg just west or east of the macro, or a horizontal leg just south or
  # north of it, joined to the driver and the load by straight legs that must not cross the macro.
  set margin [ord::microns_to_dbu 5]
  set best ""
  foreach side {west east south north} {
    switch $side {
      west {set corners [list [list [expr {$x0 - $margin}] $driver_y] [list [expr {$x0 - $margin}] $load_y]]}
      east {set corners [list [list [expr {$x1 + $margin}] $driver_y] [list [expr {$x1 + $margin}] $load_y]]}
      south {set corners [list [list $driver_x [expr {$y0 - $margin}]] [list $load_x [expr {$y0 - $margin}]]]}
      north {set corners [list [list $driver_x [expr {$y1 + $margin}]] [list $load_x [expr {$y1 + $margin}]]]}
    }
    set points [concat [list [list $driver_x $driver_y]] $corners [list [list $load_x $load_y]]]
    set length 0
    set crosses 0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      lassign $a ax ay
      lassign $b bx by
      if {min($ax, $bx) < $x1 && max($ax, $bx) > $x0 && min($ay, $by) < $y1 && max($ay, $by) > $y0} {
        set crosses 1
      }
      set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
    }
    if {!$crosses && ($best eq "" || $length < [lindex $best 0])} {
      set best [list $length $points]
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best length points
  set left [expr {$length / 2.0}]
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$leg >= $left} {
      set fraction [expr {$leg > 0 ? $left / $leg : 0.0}]
      set mid_x [expr {int($ax + ($bx - $ax) * $fraction)}]
      set mid_y [expr {int($ay + ($by - $ay) * $fraction)}]
      puts [format "clock: a buffer for one load goes round %s, at (%.1f, %.1f) in place of (%.1f, %.1f), halfway along %.0f um" \
        [$macro getName] [ord::dbu_to_microns $mid_x] [ord::dbu_to_microns $mid_y] $x $y [ord::dbu_to_microns $length]]
      return [list [ord::dbu_to_microns $mid_x] [ord::dbu_to_microns $mid_y]]
    }
    set left [expr {$left - $leg}]
  }
  return ""
}

# Read the lane's own insertion delay from its timing view, in ns
# The view gives the earliest and latest lane register as the clock pin's min and max clock tree path.
proc lane_internal_latency {corner} {
  set view [file join [file dirname $::env(LANE_LEF)] lpe_lane_$corner.lib]
  set channel [open $view]
  set text [read $channel]
  close $channel
  set found {}
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;"
    append pattern {\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)}
    if {![regexp $pattern $text -> value]} {
      error "lane_internal_latency: $view has no ${side}_clock_tree_path on its clock pin"
    }
    dict set found $side $value
  }
  dict set found mean [expr {([dict get $found min] + [dict get $found max]) / 2}]
  return $found
}

# Find the clock latency of one pin at every corner, in ns
# The latency is midway between early and late, as for the registers that the port budgets use.
proc pin_latency {pin_name clock} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    error "pin_latency: $pin_name has no rising $clock arrival"
  }
  return [dict map {corner seconds} [dict get $found $clock] {expr {$seconds * 1e9}}]
}

# Collect the clock latencies of one corner, in ns
# Lanes give their clock pin, banks their two SRAM clock pins and each clock its top registers.
proc clock_latencies {corner} {
  set found {}
  foreach cell [get_cells -filter "ref_name == lpe_lane" *] {
    set lane [get_full_name $cell]
    dict set found lanes $lane [dict get [pin_latency $lane/clk clk] $corner]
  }
  foreach cell [get_cells -filter "ref_name == $::sram_name" *] {
    set macro [get_full_name $cell]
    foreach pin {clk0 clk1} {
      dict set found banks [lindex [split $macro .] 0] $pin [dict get [pin_latency $macro/$pin clk] $corner]
    }
  }
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {clk hclk} {
    dict set found $clock [lmap {pin corners} [dict get $registers $clock] {
      expr {[dict get $corners $corner] * 1e9}
    }]
  }
  if {[dict size [dict get $found lanes]] != 4 || [dict size [dict get $found banks]] != 8} {
    error "clock_latencies: found [dict size [dict get $found lanes]] lanes and\
      [dict size [dict get $found banks]] banks, expected 4 and 8"
  }
  return $found
}

# Find the largest slew at a register, lane or SRAM clock pin of one corner, in ns
proc clock_pin_slew {corner} {
  set scenes [sta::find_scenes $corner]
  set worst 0.0
  set worst_pin ""
  foreach pin [concat [all_registers -clock_pins] [get_pins {u_lane*/clk u_bank*.u_ram.u_macro/clk*}]] {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
        if {![string is double -strict $slew]} {
          error "clock_pin_slew: cannot read the slew of [get_full_name $pin] from '$slew'"
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
  return [list $worst $worst_pin]
}

# Report insertion per lane, per bank and over the top registers at each corner
# A lane's figure is its clock pin's latency plus the mean of its own tree. The flat spread takes
# each lane's earliest and latest register from its view.
proc report_top_clock {stage title report_file} {
  global session_corners
  set channel [open $report_file w]
  puts $channel "Clock insertion, $title (latency midway between early and late, ns)"
  set summary {}
  foreach corner $session_corners {
    set latencies [clock_latencies $corner]
    set internal [lane_internal_latency $corner]
    puts $channel "\n$corner"
    puts $channel [format "%-24s %6s %8s %8s %8s" group pins min mean max]
    set flat {}
    dict for {lane arrival} [dict get $latencies lanes] {
      set times [lmap side {min mean max} {expr {$arrival + [dict get $internal $side]}}]
      puts $channel [format "%-24s %6s %8.3f %8.3f %8.3f   (clock pin %.3f)" "$lane registers" - {*}$times $arrival]
      lappend flat [lindex $times 0] [lindex $times 2]
    }
    dict for {bank pins} [dict get $latencies banks] {
      set times [dict values $pins]
      puts $channel [format "%-24s %6d %8.3f %8.3f %8.3f   (clk0 %.3f, clk1 %.3f)" "$bank SRAM clock pins" 2 \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / 2}] [tcl::mathfunc::max {*}$times] \
        {*}$times]
      lappend flat {*}$times
    }
    foreach clock {clk hclk} {
      set times [dict get $latencies $clock]
      puts $channel [format "%-24s %6d %8.3f %8.3f %8.3f" "top registers on $clock" [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]]
    }
    lappend flat {*}[dict get $latencies clk]
    set low [tcl::mathfunc::min {*}$flat]
    set high [tcl::mathfunc::max {*}$flat]
    set fabric [dict get $latencies hclk]
    lassign [clock_pin_slew $corner] slew slew_pin
    set tree_slew 0.0
    set scenes [sta::find_scenes $corner]
    foreach port {clk hclk} {
      foreach net [clock_tree_nets $port] {
        set tree_slew [expr {max($tree_slew, [net_slew $net $scenes])}]
      }
    }
    set line [format "%s clk %.3f to %.3f ns (skew %.3f), hclk %.3f to %.3f ns (skew %.3f), clock pin slew %.3f ns, tree slew %.3f ns" \
      $corner $low $high [expr {$high - $low}] [tcl::mathfunc::min {*}$fabric] [tcl::mathfunc::max {*}$fabric] \
      [expr {[tcl::mathfunc::max {*}$fabric] - [tcl::mathfunc::min {*}$fabric]}] $slew $tree_slew]
    puts $channel $line
    puts $channel "worst clock pin slew at $slew_pin"
    lappend summary $line
  }
  close $channel
  set channel [open $report_file]
  puts [read $channel]
  close $channel
  foreach line $summary {
    puts "$stage: $title, $line"
  }
}

# Count the buffers, inverters and delay cells of a clock tree by cell
# The walk starts at the clock port and stops at every other cell. Cells whose output drives nothing
# are the builder's dummy loads and are counted under "load".
proc clock_tree_cells {port} {
  set block [ord::get_db_block]
  set counts {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] ne "INPUT" || \
          ![regexp {^sky130_fd_sc_hd__((clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|inv|dlygate4sd\d|dlymetal6s\ds)_\d+)$} \
          [$master getName] -> cell]} {
        continue
      }
      set outputs {}
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
        }
      }
      if {[llength $outputs]} {
        dict incr counts $cell
        lappend queue {*}$outputs
      } else {
        dict incr counts load
      }
    }
  }
  return $counts
}

# Find the one instance whose name matches a pattern
proc find_one_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_one_inst: [llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

# Collect the sinks of one clock with their latency at one corner, in ns
# Sinks are the top registers of the clock and, for clk, the SRAM clock pins, which hang on register
# leaves. Each is a pair of the pin's database terminal and its latency.
proc clock_sinks {clock corner} {
  set sinks {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend sinks [sta::sta_to_db_pin $pin] [expr {[dict get $corners $corner] * 1e9}]
  }
  if {$clock eq "clk"} {
    foreach cell [get_cells -filter "ref_name == $::sram_name" *] {
      foreach name {clk0 clk1} {
        set pin_name [get_full_name $cell]/$name
        lappend sinks [sta::sta_to_db_pin [get_pins $pin_name]] [dict get [pin_latency $pin_name clk] $corner]
      }
    }
  }
  return $sinks
}

# Delay the early branches of one clock's tree
# Each round finds, for every buffer below the tree's root, the latest sink below it at the given
# corner. A buffer whose whole branch is more than the window ahead of the clock's latest sink, under a
# parent whose branch is not, gets clkbuf_2 pads in front of its input: one for each 0.2 ns that the
# branch is ahead of the window's middle, rounded, since a pad that drives one buffer input delays the
# branch by about 0.2 ns at the slow corner. Rounding keeps a branch from passing the latest sink,
# which on global routes then moved the target up in every round. One pad so serves a whole branch, where release 1.0 padded every
# early leaf (1,615 pads in its tree stage). The measure script brings the parasitics up to date at
# the start of a round, and the edit script runs before the round's pads go in. The pads are named
# branch_pad. A sink that is not below the root stops the procedure, since padding the top of its
# path would delay the whole tree in every round.
proc pad_branches {clock root corner window rounds measure edit} {
  set block [ord::get_db_block]
  set step 0.2
  for {set round 0} {$round < $rounds} {incr round} {
    uplevel #0 $measure
    set sinks [clock_sinks $clock $corner]
    set latest [tcl::mathfunc::max {*}[lmap {iterm time} $sinks {set time}]]
    set below {}
    set parent {}
    foreach {iterm time} $sinks {
      set inst [clock_net_driver [$iterm getNet]]
      while {$inst ne "NULL" && $inst ne $root} {
        set name [$inst getName]
        if {[dict exists $below $name] && [dict get $below $name] >= $time} {
          break
        }
        dict set below $name $time
        set up [clock_net_driver [[$inst findITerm A] getNet]]
        dict set parent $name [expr {$up eq "NULL" ? "" : [$up getName]}]
        set inst $up
      }
      if {$inst eq "NULL"} {
        error "pad_branches: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not below [$root getName]"
      }
    }
    set threshold [expr {$latest - $window}]
    set early {}
    dict for {name time} $below {
      if {$time >= $threshold} {
        continue
      }
      set up [dict get $parent $name]
      if {$up eq [$root getName] || $up eq "" || [dict get $below $up] >= $threshold} {
        set count [expr {int(($latest - $window / 2 - $time) / $step + 0.5)}]
        if {$count > 0} {
          dict set early $name $count
        }
      }
    }
    set pads [tcl::mathop::+ 0 {*}[dict values $early]]
    puts [format "clock: %d %s branches more than %.2f ns ahead of the latest sink (%.3f ns), %d pads" \
      [dict size $early] $clock $window $latest $pads]
    if {![dict size $early]} {
      return
    }
    uplevel #0 $edit
    dict for {name count} $early {
      set inst [$block findInst $name]
      set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
      for {set i 0} {$i < $count} {incr i} {
        insert_clock_buffer -load_pins [timer_pin $inst A] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
          -location $location -buffer_name branch_pad -net_name branch_pad
      }
    }
  }
  uplevel #0 $measure
}

# Find the clock pads on the chain in front of one buffer, nearest first
# The walk goes up from the buffer's input through the buffers whose names match the pattern and
# stops at the first other cell.
proc pads_in_front {inst pattern} {
  set pads {}
  set up [clock_net_driver [[$inst findITerm A] getNet]]
  while {$up ne "NULL" && [string match $pattern [$up getName]]} {
    lappend pads $up
    set up [clock_net_driver [[$up findITerm A] getNet]]
  }
  return $pads
}

# Take one clock pad out
# Its loads join its input net, and the wires of both nets are taken up, so that the next route
# gives the input net a wire to its new loads.
proc remove_clock_pad {inst} {
  set block [ord::get_db_block]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach net [list $in_net $out_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
}

# Find how far each half's lane registers sit before the middle of the top's spread at one corner,
# in ns
# The north half is lanes 0 and 1 under north_lanes, the south half lanes 2 and 3 under south_lanes.
proc lane_half_offsets {corner} {
  set latencies [clock_latencies $corner]
  set times [dict get $latencies clk]
  dict for {bank pins} [dict get $latencies banks] {
    lappend times {*}[dict values $pins]
  }
  set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  set internal [dict get [lane_internal_latency $corner] mean]
  set lanes [dict get $latencies lanes]
  set offsets {}
  foreach {half first second} {north u_lane0 u_lane1 south u_lane2 u_lane3} {
    set mean [expr {([dict get $lanes $first] + [dict get $lanes $second]) / 2 + $internal}]
    dict set offsets $half [expr {$middle - $mean}]
  }
  return $offsets
}

# Balance the lanes against the top registers
# A lane register sees its clock pin's latency plus the lane's own tree. Each half of the lane trunk
# is balanced on its own, so that the two lanes under it sit within 0.1 ns of the middle of the top's
# spread at the slow corner. Where both halves are early, the lane trunk gets a clkbuf_2 pad in front
# of it, and where both are late it loses one. Otherwise a half that is early gets a pad in front of
# its own buffer, and a half that is late loses one of its own pads, or else one of the lane trunk's
# (and the other half is then padded again in the next round). Only a late half
# without a pad to lose delays the core tap, and with it every top register. A half that one step
# takes across the window stays where that step left it. The layout of commit
# a3dd806 was balanced on the mean of all four lanes: on global routes the lanes moved from 0.142 ns
# early to 0.144 ns late with one pad, which then put a pad in front of the core tap and 0.3 ns on the
# whole top tree, and after the route the north half's lanes were 0.2 ns later than the south half's
# and the latest sinks of the flat clock.
proc balance_lanes {corner measure edit} {
  set core_tap [find_one_inst core_tap*]
  set lane_trunk [find_one_inst lane_trunk*]
  set last_way {}
  for {set round 0} {$round < 16} {incr round} {
    uplevel #0 $measure
    set offsets [lane_half_offsets $corner]
    puts [format "clock: north lanes %.3f ns and south lanes %.3f ns before the middle of the top's spread at %s" \
      [dict get $offsets north] [dict get $offsets south] $corner]
    set todo {}
    dict for {half offset} $offsets {
      set way [expr {$offset > 0.1 ? "early" : $offset < -0.1 ? "late" : ""}]
      if {$way eq ""} {
        continue
      }
      if {[dict exists $last_way $half] && [dict get $last_way $half] ne $way} {
        puts "clock: the $half lanes stay [format %.3f $offset] ns off, since one step crosses the window"
        continue
      }
      dict set last_way $half $way
      dict set todo $half $offset
    }
    if {![dict size $todo]} {
      return
    }
    uplevel #0 $edit
    # Both halves one way: the lane trunk gets or loses the pad
    if {[dict size $todo] == 2 && [dict get $last_way north] eq [dict get $last_way south]} {
      if {[dict get $last_way north] eq "early"} {
        insert_clock_buffer -load_pins [timer_pin $lane_trunk A] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
          -location [lmap value [$lane_trunk getLocation] {ord::dbu_to_microns $value}] \
          -buffer_name lane_pad -net_name lane_pad
        puts "clock: a pad in front of [$lane_trunk getName]"
        continue
      }
      set pads [pads_in_front $lane_trunk lane_pad*]
      if {[llength $pads]} {
        puts "clock: [[lindex $pads 0] getName] taken out for all lanes"
        remove_clock_pad [lindex $pads 0]
        continue
      }
    }
    set tree_padded 0
    dict for {half offset} $todo {
      set half_buffer [find_one_inst ${half}_lanes*]
      if {$offset > 0} {
        insert_clock_buffer -load_pins [timer_pin $half_buffer A] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
          -location [lmap value [$half_buffer getLocation] {ord::dbu_to_microns $value}] \
          -buffer_name ${half}_pad -net_name ${half}_pad
        puts "clock: a pad in front of [$half_buffer getName]"
        continue
      }
      set pads [pads_in_front $half_buffer ${half}_pad*]
      if {![llength $pads]} {
        set pads [pads_in_front $lane_trunk lane_pad*]
      }
      if {[llength $pads]} {
        puts "clock: [[lindex $pads 0] getName] taken out for the $half lanes"
        remove_clock_pad [lindex $pads 0]
        continue
      }
      if {!$tree_padded} {
        insert_clock_buffer -load_pins [timer_pin $core_tap A] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
          -location [lmap value [$core_tap getLocation] {ord::dbu_to_microns $value}] \
          -buffer_name tree_pad -net_name tree_pad
        puts "clock: a pad in front of [$core_tap getName], since the $half lanes are late with no pad to lose"
        set tree_padded 1
      }
    }
  }
  error "balance_lanes: the lanes stay off the middle of the top's spread: $offsets"
}

# Give the trunk nets the double-width rule
# The trunk runs from both clock ports to the lane buffers and the core tap. Pads sit on short nets and
# keep the default rule, and the trees below the core tap and the hclk root carry the builder's rule.
proc assign_trunk_rule {rule} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm hclk] getNet]]
  foreach pattern {clk_root* lane_trunk* north_lanes* south_lanes*} {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  foreach net $nets {
    $net setNonDefaultRule $rule
  }
  return [llength $nets]
}
