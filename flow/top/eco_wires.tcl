# Routing helpers of the ECO stages that route only changed nets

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
