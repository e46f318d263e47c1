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
# Anything else stops the stage, because such a flop would need one.
set chain_clock {4 clk 5 hclk}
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
  lappend flops($source) $inst
}
puts "scan: [llength $scan_flops] scan flops, [llength $flops(clk)] on clk and [llength $flops(hclk)] on hclk"

# Order a chain by a nearest-neighbour walk from both ends
# One walk starts at the scan input pin and one at the scan output pin, and they take turns, so
# both ends of the chain lie beside their pins. The output walk never starts on a synchronizer's
# first stage, because scan_out would then be a second load of that stage, which fails the
# crossing check.
proc order_chain {insts head tail} {
  set remaining {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend remaining [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set front {}
  set back {}
  lassign $head front_x front_y
  lassign $tail back_x back_y
  set turn front
  while {[llength $remaining]} {
    set best -1
    set best_distance Inf
    set index 0
    set x [set ${turn}_x]
    set y [set ${turn}_y]
    foreach entry $remaining {
      lassign $entry inst flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance
          && !($turn eq "back" && $back eq "" && [string match {*.stage1_q*} [$inst getName]])} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      error "scan: every flop left for the chain end is a synchronizer's first stage"
    }
    lassign [lindex $remaining $best] inst ${turn}_x ${turn}_y
    lappend $turn $inst
    set remaining [lreplace $remaining $best $best]
    set turn [expr {$turn eq "front" ? "back" : "front"}]
  }
  return [concat $front [lreverse $back]]
}

# Give a scan port a buffer beside its pin
# The port buffers were inserted before global placement, when scan_in[4] and scan_in[5] had no
# load and scan_out[4] and scan_out[5] were tied low, so these four ports have none yet.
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
  set in_pin [[lindex [$scan_in getBPins] 0] getBBox]
  set out_pin [[lindex [$scan_out getBPins] 0] getBBox]
  set order [order_chain $flops($clock) [list [$in_pin xMin] [$in_pin yMin]] [list [$out_pin xMin] [$out_pin yMin]]]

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
foreach {chain clock} $chain_clock {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set out_buffer [$block findInst output_scan_out_${chain}_]
  set length 0
  set longest 0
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
      set hop [expr {abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
      incr length $hop
      set longest [expr {max($longest, $hop)}]
    }
    set previous $location
    incr count
    set net [[$inst findITerm Q] getNet]
  }
  if {$count != [llength $flops($clock)]} {
    error "scan: chain $chain holds $count flops, but $clock clocks [llength $flops($clock)]"
  }
  puts [format "scan: chain %d walked from scan_in to scan_out, %d flops on %s, %.0f um from flop to flop, longest hop %.0f um" \
    $chain $count $clock [ord::dbu_to_microns $length] [ord::dbu_to_microns $longest]]
}
if {[dict size $visited] != [llength $scan_flops]} {
  error "scan: the chains hold [dict size $visited] of [llength $scan_flops] scan flops"
}
write_db $build_dir/scan.odb
puts "scan: wrote $build_dir/scan.odb"
