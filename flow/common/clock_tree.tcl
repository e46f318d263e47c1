# Clock tree procedures shared by the lane and the top
# Both levels walk their trees from the clock ports, measure the slew of every tree net and repair
# the nets over a limit the same way.

# Insert a buffer and return its instance
# insert_buffer appends a number to the instance and net names that it is given.
proc insert_clock_buffer {args} {
  return [sta::sta_to_db_inst [insert_buffer {*}$args]]
}

# Name an instance's pin for the timer
proc timer_pin {inst pin} {
  return [get_pins [$inst getName]/$pin]
}

# Find the clock buffer that drives a net, or NULL
# Buffers, inverters of the builder and pads count; a clock gate, a port or a register does not.
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^sky130_fd_sc_hd__(clkbuf|buf)_\d+$} [[$inst getMaster] getName]]} {
        return $inst
      }
      return NULL
    }
  }
  return NULL
}

# Collect the nets of one clock's tree, from its port through buffers, pads and clock gates to the
# clock pins
# The lane's datapath clock gate (an sdlclkp) is walked through to its gated clock; the top has none.
proc clock_tree_nets {port} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sky130_fd_sc_hd__(clkbuf|buf)_\d+$} $master]} {
        set output [[$inst findITerm X] getNet]
      } elseif {[regexp {^sky130_fd_sc_hd__s?dlclkp_\d+$} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $nets
}

# Find the largest slew on a net's pins at one corner, in ns
proc net_slew {net scenes} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
        if {![string is double -strict $slew]} {
          error "net_slew: cannot read the slew of [get_full_name $pin] from '$slew'"
        }
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

# Keep the clock-path slew of both trees under a limit at one corner
# The timer applies the SDC's clock-path limit nowhere that repair reads, so each round walks both
# trees from their ports and measures every net. A net over the limit whose driver is a clkbuf_8 or
# smaller gets the next size of clkbuf. One whose driver is already a 16 is split in two along the
# longer side of its loads' box, at the median load, and each half gets a clkbuf_16 of its own at
# its loads' centre (halfway to the driver for a half of one load), so every load of the net gains
# the same one stage and the branch stays balanced. Later rounds measure again and split the halves
# that are still over. With may_split at 0 a round only sizes, and lists the nets it cannot mend. The
# measure script brings the parasitics up to date at the start of a round, and the edit script runs
# before the round's changes. The top walks its clk and hclk trees, the lane its clk tree.
proc repair_clock_slew {limit corner rounds measure edit {may_split 1} {ports {clk hclk}}} {
  set block [ord::get_db_block]
  set scenes [sta::find_scenes $corner]
  set next_size {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  for {set round 0} {$round < $rounds} {incr round} {
    uplevel #0 $measure
    # Slews are read from the timing graph, which is brought up to date first.
    sta::worst_slack_cmd max
    set over {}
    set worst 0.0
    foreach port $ports {
      foreach net [clock_tree_nets $port] {
        set slew [net_slew $net $scenes]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit && [clock_net_driver $net] ne "NULL"} {
          lappend over $net
        }
      }
    }
    puts [format "clock: %d clock nets over %.2f ns of slew at %s, worst %.3f ns" [llength $over] $limit $corner $worst]
    if {![llength $over]} {
      return
    }
    uplevel #0 $edit
    set resized 0
    set split 0
    foreach net $over {
      set driver [clock_net_driver $net]
      set master [[$driver getMaster] getName]
      if {[dict exists $next_size $master]} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
        incr resized
        continue
      }
      if {!$may_split} {
        puts "clock: MISS, [$net getName] is over the limit and its driver [$driver getName] is already a $master"
        continue
      }
      lassign [[$driver findITerm X] getAvgXY] found driver_x driver_y
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend loads [list $iterm $x $y]
        }
      }
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set loads [lsort -integer -index $axis $loads]
      set half [expr {([llength $loads] + 1) / 2}]
      foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        if {![llength $group]} {
          continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach load $group {
          lassign $load iterm x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          lappend pins [timer_pin [$iterm getInst] [[$iterm getMTerm] getName]]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        if {[llength $group] == 1} {
          set x [expr {($x + $driver_x) / 2}]
          set y [expr {($y + $driver_y) / 2}]
        }
        set buffer [insert_clock_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
          -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] \
          -buffer_name clock_repeater -net_name clock_repeater]
        [[$buffer findITerm X] getNet] setSigType CLOCK
      }
      incr split
    }
    puts "clock: $resized clock buffers resized, $split clock nets split in two"
  }
  uplevel #0 $measure
}
