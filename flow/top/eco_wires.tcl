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
  if {[catch {detailed_route -verbose 1 -droute_end_iter 24 -output_drc $drc_report} message]} {
    # On release 1.1's first antenna round the router stopped with DRT-1231 on the RESET_B pin of
    # u_xbar.g_lane[1].row_q[0], whose net the round neither touched nor took up, and whose cell no new
    # cell stood within 3 um of. The pin had access points in a pin access run on the same database,
    # and the whole top routed from its guides with the round's cells went past it, so the round then
    # takes up every signal wire and routes the top from its guides, as the ECO does.
    if {![string match "*DRT-1231*" $message]} {
      error $message
    }
    puts "eco: detailed route stopped with DRT-1231; routing every signal net again from its guides"
    take_up_signal_wires $block
    take_up_ruled_wires $block
    detailed_route -verbose 1 -droute_end_iter 24 -output_drc $drc_report
  }
  return [count_markers $drc_report]
}
