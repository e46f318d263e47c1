# Top scan chains

source flow/top/views.tcl
read_db $build_dir/global_place.odb
apply_kit_settings
read_constraints constraints/lpe_top/func.sdc
set db [ord::get_db]
set block [ord::get_db_block]

# Find the clock port and edge behind a clock net
proc clock_source {net} {
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $inverted]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {__(inv|clkinv|clkinvlp)_\d+$} $master]} {
      set net [[$driver findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {__s?dlclkp_\d+$} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [list "[$driver getName] ($master)" $inverted]
    }
    if {$net eq "NULL"} {
      return [list "" $inverted]
    }
  }
}

# Sort the scan flops by clock
# Every chain stays in one clock and shifts on the rising edge, so no chain needs a lockup latch.
# Anything else stops the stage, because such a flop would need one. The clk flops take three chains,
# so that none is longer than a lane chain.
set chain_clock {4 clk 5 hclk 6 clk 7 clk}
set flops(clk) {}
set flops(hclk) {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![regexp {__sdf} [[$inst getMaster] getName]]} {
    continue
  }
  lappend scan_flops $inst
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  lassign [clock_source $clock_net] source inverted
  if {$source ni {clk hclk} || $inverted} {
    error "scan: [$inst getName] is clocked from '$source'[expr {$inverted ? ", inverted" : ""}], which fits neither chain"
  }
  set box [$inst getBBox]
  lappend flops($source) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan: [llength $scan_flops] scan flops, [llength $flops(clk)] on clk and [llength $flops(hclk)] on hclk"

# Split flops into compact groups of equal size
# Each cut runs across the longer side of the bounding box, where the flops on one side make up that
# side's share of the groups.
proc split_flops {entries count} {
  if {$count == 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_count / $count)}]
  return [concat [split_flops [lrange $sorted 0 $cut-1] $first_count] \
    [split_flops [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Order a group along a serpentine
# The strips run north to south and their count is even, so both chain ends lie on the group's
# south side, toward the scan pins. A strip width of sqrt(3 A / N) balances the length along the
# strips against the zigzag across them.
proc serpentine {entries} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set strips [expr {max(2, round($width / sqrt(3.0 * $width * $height / [llength $entries])))}]
  incr strips [expr {$strips % 2}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members($strip) {}
  }
  foreach entry $entries {
    set strip [expr {min($strips - 1, int(double([lindex $entry 1] - $x0) * $strips / $width))}]
    lappend members($strip) $entry
  }
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 2 $members($strip)]
  }
  return $order
}

# Measure a hop as it routes
# Below met5 no wire crosses an SRAM or a lane, so a hop between flops on opposite sides of one
# goes around its nearer end. Measured straight, five hops crossed an SRAM from its port 0 station
# to its read-data register, and global route stopped on one of them with GRT-0183 (heap underflow
# in 3D maze routing).
set block_boxes {}
set block_height ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set height [expr {[$box yMax] - [$box yMin]}]
    set block_height [expr {$block_height eq "" ? $height : min($block_height, $height)}]
  }
}
proc hop_length {ax ay bx by} {
  set length [expr {abs($ax - $bx) + abs($ay - $by)}]
  if {abs($ay - $by) <= $::block_height} {
    return $length
  }
  foreach box $::block_boxes {
    lassign $box x0 y0 x1 y1
    if {min($ay, $by) < $y0 && max($ay, $by) > $y1 && max($ax, $bx) > $x0 && min($ax, $bx) < $x1} {
      set length [expr {$length + 2 * min(max(0, min($ax, $bx) - $x0), max(0, $x1 - max($ax, $bx)))}]
    }
  }
  return $length
}

# Shorten an order by reversing segments
# The chain runs from the scan_in pin to the scan_out pin, which stay in place. A segment is
# reversed wherever that shortens the chain, for at most ten passes, and is up to 200 flops long
# unless it starts or ends the chain, so that either end can move toward its pin.
proc shorten {order in_pin out_pin} {
  set order [concat [list [concat {{}} $in_pin]] $order [list [concat {{}} $out_pin]]]
  set count [llength $order]
  set xs [lmap entry $order {lindex $entry 1}]
  set ys [lmap entry $order {lindex $entry 2}]
  for {set pass 0} {$pass < 10} {incr pass} {
    set reversed 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set bx [lindex $xs $i+1]
      set by [lindex $ys $i+1]
      for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
        if {$i > 0 && $j > $i + 200 && $j < $count - 2} {
          set j [expr {$count - 2}]
        }
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs $j+1]
        set dy [lindex $ys $j+1]
        if {[hop_length $ax $ay $cx $cy] + [hop_length $bx $by $dx $dy] < [hop_length $ax $ay $bx $by] + [hop_length $cx $cy $dx $dy]} {
          set first [expr {$i + 1}]
          set order [lreplace $order $first $j {*}[lreverse [lrange $order $first $j]]]
          set xs [lreplace $xs $first $j {*}[lreverse [lrange $xs $first $j]]]
          set ys [lreplace $ys $first $j {*}[lreverse [lrange $ys $first $j]]]
          set bx $cx
          set by $cy
          incr reversed
        }
      }
    }
    if {!$reversed} {
      break
    }
  }
  return [lrange $order 1 end-1]
}

# Keep a synchronizer's first stage off the chain end
# scan_out would be a second load of that stage, which fails the crossing check, so such a flop is
# moved one place inward.
proc keep_first_stage_inside {order} {
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match {*.stage1_q*} [[lindex $order $end 0] getName]]} {
    set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
    incr end -1
  }
  if {[string match {*.stage1_q*} [[lindex $order end 0] getName]]} {
    error "scan: every flop of a chain is a synchronizer's first stage"
  }
  return $order
}

# Order every chain
# Each clock's groups go to its chains from west to east, by the group's middle and the chain's pins.
proc pin_centre {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {entry point} {
  return [expr {abs([lindex $entry 1] - [lindex $point 0]) + abs([lindex $entry 2] - [lindex $point 1])}]
}
foreach clock {clk hclk} {
  set chains {}
  foreach {chain chain_on} $chain_clock {
    if {$chain_on eq $clock} {
      set in_x [lindex [pin_centre scan_in\[$chain\]] 0]
      set out_x [lindex [pin_centre scan_out\[$chain\]] 0]
      lappend chains [list $chain [expr {($in_x + $out_x) / 2}]]
    }
  }
  if {[llength $flops($clock)] < 2 * [llength $chains]} {
    error "scan: $clock clocks [llength $flops($clock)] scan flops, too few for [llength $chains] chains"
  }
  set groups {}
  foreach group [split_flops $flops($clock) [llength $chains]] {
    set middle [expr {[::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    lappend groups [list $middle $group]
  }
  foreach chain_entry [lsort -integer -index 1 $chains] group_entry [lsort -integer -index 0 $groups] {
    set chain [lindex $chain_entry 0]
    set in_pin [pin_centre scan_in\[$chain\]]
    set out_pin [pin_centre scan_out\[$chain\]]
    set order [serpentine [lindex $group_entry 1]]
    if {[distance [lindex $order 0] $out_pin] + [distance [lindex $order end] $in_pin]
        < [distance [lindex $order 0] $in_pin] + [distance [lindex $order end] $out_pin]} {
      set order [lreverse $order]
    }
    set order [keep_first_stage_inside [shorten $order $in_pin $out_pin]]
    set chain_order($chain) [lmap entry $order {lindex $entry 0}]
  }
}

# Give a scan port a buffer beside its pin
# The port buffers were inserted before global placement, when scan_in[7:4] had no load and
# scan_out[7:4] were tied low, so these ports have none yet.
proc add_port_buffer {bterm inner_net} {
  global db block port_buffer
  set label [regsub -all {\W} [$bterm getName] _]
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] ${direction}_$label]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$inner_net eq ""} {
    set inner_net [odb::dbNet_create $block ${label}_buffered]
  }
  if {$direction eq "input"} {
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm X] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm X] connect [$bterm getNet]
  }
  return $inner_net
}

# Find the scan enable behind its port buffer
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [$scan_enable getITerms]
if {[llength $loads] == 1 && [regexp {__buf_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
puts "scan: scan enable net [$scan_enable getName]"

# Stitch each chain
foreach {chain clock} $chain_clock {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set order $chain_order($chain)

  # Free scan_out from its tie
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $tie_cell} {
      error "scan: scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie cell"
    }
    $iterm disconnect
  }

  # Connect the flops in order
  set net [add_port_buffer $scan_in ""]
  set index 0
  foreach inst $order {
    foreach pin {SCD SCE} {
      if {[[$inst findITerm $pin] getNet] ne "NULL"} {
        [$inst findITerm $pin] disconnect
      }
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain${chain}_q$index]
      $q connect $net
    }
    incr index
  }
  add_port_buffer $scan_out $net
  puts "scan: chain $chain on $clock stitched, [llength $order] flops, ending on [[lindex $order end] getName]"
}

# Remove the ties left without a load
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_cell} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan: removed $removed tie cells without a load"
global_connect

# Walk each chain from scan_in to scan_out
# The port buffers are passed at both ends.
set visited [dict create]
set longest_chain 0
foreach {chain clock} $chain_clock {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set out_buffer [$block findInst output_scan_out_${chain}_]
  set length 0
  set longest 0
  set detours 0
  set previous {}
  set count 0
  while {$net ne $out_net && [[$out_buffer findITerm A] getNet] ne $net} {
    set next {}
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next [$iterm getInst]
      } elseif {[regexp {__buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $next] == 0 && [llength $buffers] == 1} {
      set net [[[lindex $buffers 0] findITerm X] getNet]
      continue
    }
    if {[llength $next] != 1} {
      error "scan: net [$net getName] of chain $chain after $count flops feeds [llength $next] scan inputs, not one"
    }
    set inst [lindex $next 0]
    if {[dict exists $visited $inst]} {
      error "scan: chain $chain reaches [$inst getName] a second time"
    }
    dict set visited $inst $chain
    if {[[[$inst findITerm SCE] getNet] getName] ne [$scan_enable getName]} {
      error "scan: the scan enable of [$inst getName] is not [$scan_enable getName]"
    }
    set box [$inst getBBox]
    set location [list [$box xMin] [$box yMin]]
    if {$previous ne ""} {
      set hop [hop_length {*}$previous {*}$location]
      if {$hop > abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])} {
        incr detours
      }
      incr length $hop
      set longest [expr {max($longest, $hop)}]
    }
    set previous $location
    incr count
    set net [[$inst findITerm Q] getNet]
  }
  if {$count != [llength $chain_order($chain)]} {
    error "scan: chain $chain holds $count flops, but [llength $chain_order($chain)] were ordered for it"
  }
  puts [format "scan: chain %d walked from scan_in to scan_out, %d flops on %s, %.0f um from flop to flop, longest hop %.0f um, %d around a block" \
    $chain $count $clock [ord::dbu_to_microns $length] [ord::dbu_to_microns $longest] $detours]

  # Report how far the chain ends lie from their pins
  set in_box [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
  set out_box [[lindex [[$block findBTerm scan_out\[$chain\]] getBPins] 0] getBBox]
  set first_box [[lindex $chain_order($chain) 0] getBBox]
  set in_leg [expr {abs([$first_box xMin] - [$in_box xMin]) + abs([$first_box yMin] - [$in_box yMin])}]
  set out_leg [expr {abs([lindex $previous 0] - [$out_box xMin]) + abs([lindex $previous 1] - [$out_box yMin])}]
  puts [format "scan: chain %d starts %.0f um from scan_in\[%d\] and ends %.0f um from scan_out\[%d\]" \
    $chain [ord::dbu_to_microns $in_leg] $chain [ord::dbu_to_microns $out_leg] $chain]
  set longest_chain [expr {max($longest_chain, $count)}]
}
puts "scan: the longest of the top's chains holds $longest_chain flops"
if {[dict size $visited] != [llength $scan_flops]} {
  error "scan: the chains hold [dict size $visited] of [llength $scan_flops] scan flops"
}
write_db $build_dir/scan.odb
puts "scan: wrote $build_dir/scan.odb"
