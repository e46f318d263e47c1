# Routing and antenna helpers of the ECO stages that route only changed nets

# Take up the wires of the nets with a non-default rule
# A round that kept them stopped in its router's last step with DRT-0206 (pins not visited on
# north_lanes9693_net and lane_trunk9695_net, lane clock trunks): the router reads the kept wires
# without their rule. Routed again from their guides, as the whole-top routes did, they keep it.
proc take_up_ruled_wires {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
  }
  puts "eco: took up the wires of $count nets with a non-default rule"
}

# Keep the route guides of the clock nets that gain diodes
# In the clean build of commit e0ad9d4 the ECO's first antenna round put a diode beside
# branch_pad10102/A, a clock pad of the extraction's balance. Its net, clknet_1_0_0_core_clock9713 (a
# net of the core tree with a non-default rule), then took a new guide from the incremental global
# route, which went round the full gcells of its old path: its wire grew from 0.77 mm to 1.63 mm and
# reached 328 um south of its loads, and the flat clock check read 0.561 ns of slew at the pad against
# the 0.40 ns clock-path limit and a clk skew of 0.602 ns (0.376 ns on the sixth pilot, where the same
# net kept its path). A diode beside a gate needs no new path. So the clock nets that gain diodes keep
# the guides that they had before the change, with the gcells from each new diode to the nearest
# other pin of its net added on li1 and met1; the route then takes up their wires and routes them
# inside those guides. save_clock_guides runs before the incremental route ends, restore_clock_guides
# after it.
proc save_clock_guides {cells} {
  set saved {}
  foreach cell $cells {
    if {[[$cell getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
      continue
    }
    set net [[$cell findITerm DIODE] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {![dict exists $saved $net]} {
      set guides {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
          [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      }
      if {![llength $guides]} {
        error "eco: clock net [$net getName] has no route guides to keep"
      }
      dict set saved $net [list $guides {}]
    }
    set entry [dict get $saved $net]
    dict set saved $net [list [lindex $entry 0] [concat [lindex $entry 1] [list $cell]]]
  }
  return $saved
}

proc add_guide {net layer via_layer x0 y0 x1 y1 congested jumper term} {
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $term
}

proc restore_clock_guides {saved} {
  set tech [[ord::get_db] getTech]
  set li1 [$tech findLayer li1]
  set met1 [$tech findLayer met1]
  set met2 [$tech findLayer met2]
  set added 0
  dict for {net entry} $saved {
    lassign $entry guides diodes
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set gcell ""
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
      add_guide $net $layer $via_layer $x0 $y0 $x1 $y1 $congested $jumper $term
      foreach size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] {
        if {$gcell eq "" || $size < $gcell} {
          set gcell $size
        }
      }
    }
    foreach diode $diodes {
      lassign [[$diode findITerm DIODE] getAvgXY] found x y
      set nearest ""
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] in $diodes} {
          continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set near_x $pin_x
          set near_y $pin_y
        }
      }
      set x0 [expr {(min($x, $near_x) / $gcell) * $gcell}]
      set y0 [expr {(min($y, $near_y) / $gcell) * $gcell}]
      set x1 [expr {(max($x, $near_x) / $gcell + 1) * $gcell}]
      set y1 [expr {(max($y, $near_y) / $gcell + 1) * $gcell}]
      set dx0 [expr {($x / $gcell) * $gcell}]
      set dy0 [expr {($y / $gcell) * $gcell}]
      add_guide $net $li1 $met1 $dx0 $dy0 [expr {$dx0 + $gcell}] [expr {$dy0 + $gcell}] 0 0 1
      add_guide $net $met1 $met2 $x0 $y0 $x1 $y1 0 0 0
      add_guide $net $met2 $met2 $x0 $y0 $x1 $y1 0 0 0
      incr added
    }
    puts "eco: clock net [$net getName] keeps its [llength $guides] route guides, with [llength $diodes] new diodes"
  }
  return $added
}

# Route the nets on the given cells, and the other nets given, again over the kept wires, and count the markers
proc route_changed_nets {block insts drc_report {other_nets {}}} {
  take_up_changed_wires $block $insts
  foreach net $other_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  take_up_ruled_wires $block
  take_up_around_listed_pins $block
  set log $drc_report.log
  if {[catch {tee -file $log "detailed_route -verbose 1 -droute_end_iter 24 -output_drc $drc_report"} message]} {
    if {![string match "*DRT-1231*" $message]} {
      error $message
    }
    set channel [open $log]
    set pins [lmap {-> pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]] {set pin}]
    close $channel
    if {![llength $pins]} {
      error "eco: the router stopped with DRT-1231 and named no pin in $log"
    }
    set channel [open $::build_dir/eco/access_pins.txt a]
    puts $channel [join $pins \n]
    close $channel
    error "eco: the router found no access point for [join $pins {, }]; listed for the next session"
  }
  return [count_markers $drc_report]
}

# Take up the wires around the pins that a route found without access points
# After the ECO's route of the whole top, a route of the changed nets in a new session stopped with
# DRT-1231 on the RESET_B pin of u_xbar.g_lane[1].row_q[0] on release 1.1's top, a net that it neither
# touched nor took up, with no new cell near: a route of no change at all on that database stopped the
# same way, and one that first took up the wires of the eight nets on the cells within 5 um of that cell
# routed clean. A route run again in the session that stopped ended with about 9,000 shorts, so a
# session that stops lists the pins in build/top/eco/access_pins.txt, and the next session takes up the
# wires of every net on the cells within 5 um of each listed pin's cell before it routes.
proc take_up_around_listed_pins {block} {
  set list_file $::build_dir/eco/access_pins.txt
  if {![file exists $list_file]} {
    return
  }
  set channel [open $list_file]
  set pins [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
  set near {}
  set margin [ord::microns_to_dbu 5]
  foreach pin_name $pins {
    set inst_name [file dirname $pin_name]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for the listed pin $pin_name"
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {![[$other getMaster] isBlock] && [$other_box xMax] + $margin >= [$box xMin] &&
          [$other_box xMin] - $margin <= [$box xMax] && [$other_box yMax] + $margin >= [$box yMin] &&
          [$other_box yMin] - $margin <= [$box yMax]} {
        dict set near $other 1
      }
    }
  }
  puts "eco: around [llength $pins] pins listed without access points"
  take_up_changed_wires $block [dict keys $near]
}

# Read the gates over the ratio from a check_antennas report, with the diodes that each needs
# The kit's side-area limit on a metal layer is 400 for a piece of wire with no diffusion on it, and
# 2,609 plus 400 per um2 of diffusion above 0.0225 um2 for one with diffusion, so a first diode_2
# (0.4347 um2) lifts a piece to about 2,774 and each further one adds 174. A gate gets the count that
# this rule asks for at 1.2 times its ratio, since the next route changes the wires, and a pin's count
# is the largest over its layers. A line that is not read, a net without a pin over the ratio or a net
# count other than the one check_antennas returned fails the step, so a report in another form is
# never taken for one with no gates over.
proc read_antenna_report {report antenna_nets tag} {
  set channel [open $report]
  set needed {}
  set nets {}
  set net_name ""
  set pin_name ""
  set layer ""
  set ratio ""
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^Net:\s+(\S+)$} $line -> net_name]} {
      if {[dict exists $nets $net_name]} {
        error "$tag: $report lists the net $net_name twice, at line $number"
      }
      dict set nets $net_name 0
      set pin_name ""
      set layer ""
    } elseif {[regexp {^\s+Pin:\s+(\S+) \(\S+\)$} $line -> pin_name]} {
      set layer ""
      set ratio ""
    } elseif {[regexp {^\s+Layer:\s+(\S+)$} $line -> layer]} {
      set ratio ""
    } elseif {[regexp {^\s+Partial area ratio:\s+([0-9.]+)$} $line -> ratio]} {
    } elseif {[regexp {^\s+Cumulative area ratio:\s+[0-9.]+$} $line]} {
    } elseif {[regexp {^\s+Required ratio:\s+([0-9.]+) \((Gate|Side|Cumulative|Cumulative side) area\) ?(\(VIOLATED\))?$} \
        $line -> required kind violated]} {
      if {$net_name eq "" || $pin_name eq "" || $layer eq "" || $ratio eq ""} {
        error "$tag: line $number of $report has no net, pin, layer or ratio before it: '$line'"
      }
      if {$violated eq ""} {
        continue
      }
      if {$kind ne "Side"} {
        error "$tag: line $number of $report is over a ratio that the rounds do not repair: '$line'"
      }
      set base [expr {$required > 400.0 ? $required : 2600.0}]
      set count [expr {max(1, int(ceil((1.2 * $ratio - $base) / 174.0)))}]
      if {![dict exists $needed $pin_name] || [dict get $needed $pin_name] < $count} {
        dict set needed $pin_name $count
      }
      dict set nets $net_name 1
    } elseif {[string trim $line] ne ""} {
      error "$tag: cannot read line $number of $report: '$line'"
    }
  }
  close $channel
  dict for {net_name over} $nets {
    if {!$over} {
      error "$tag: $report lists the net $net_name with no pin over the ratio"
    }
  }
  if {[dict size $nets] != $antenna_nets} {
    error "$tag: read [dict size $nets] nets from $report, where check_antennas counted $antenna_nets"
  }
  return $needed
}

# Mend the gates left over the ratio after the antenna rounds
# Release 1.1's rounds left gates over the ratio with diodes of three or four earlier rounds beside
# them (u_xbar.g_bank[4].req_wr_addr_q[8]/SCE and _14279_/A1): the router joins a new diode to the net
# wherever it likes, not always on the gate's own piece of metal, so further diodes beside the gate do
# not reach the piece that is over. Such a gate gets a buf_8 beside it, where its setup slack allows,
# which leaves the gate only the short wire from the buffer, and one diode beside the buffer's input;
# a gate over the ratio without a diode beside it gets the diodes of the kit's rule, as in the rounds.
# Diodes are named after the step, with the first free number, since the setup step and each last
# round mend in turn (a second step that reused the first one's names got no instance). The new cells
# are returned.
proc mend_antenna_gates {block report tag} {
  set nets [check_antennas -report_file $report]
  puts "$tag: $nets antenna nets left by the rounds"
  if {$nets == 0} {
    return {}
  }
  set needed [read_antenna_report $report $nets $tag]
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set new {}
  set index 0
  dict for {pin_name count} $needed {
    set slash [string last / $pin_name]
    set gate [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$gate eq "NULL"} {
      set gate [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
    }
    if {$gate eq "NULL"} {
      error "$tag: no instance for the antenna report's pin $pin_name"
    }
    set iterm [$gate findITerm [string map {\\ {}} [string range $pin_name [expr {$slash + 1}] end]]]
    lassign [$iterm getAvgXY] found x y
    set beside 0
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        lassign [$other getAvgXY] found diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) < [ord::microns_to_dbu 10]} {
          set beside 1
        }
      }
    }
    set pin [get_pins -quiet $pin_name]
    if {$beside && [[$gate getMaster] getType] eq "CORE" && [[$iterm getNet] getSigType] ne "CLOCK" &&
        [llength $pin] == 1 && [get_property $pin slack_max] >= 0.2} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_antenna_last -net_name eco_antenna_last_net
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set buffer [$driver getInst]
        }
      }
      lappend new $buffer
      set iterm [$buffer findITerm A]
      lassign [$iterm getAvgXY] found x y
      set count 1
      puts "$tag: $pin_name stays over the ratio with a diode beside it; a buf_8 now drives it"
    }
    for {set i 0} {$i < $count} {incr i} {
      while {[$block findInst ${tag}_antenna_diode_$index] ne "NULL"} {
        incr index
      }
      set diode [odb::dbInst_create $block $diode_master ${tag}_antenna_diode_$index]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect [$iterm getNet]
      lappend new $diode
    }
  }
  puts "$tag: [llength $new] cells placed for [dict size $needed] gates over the ratio"
  return $new
}
