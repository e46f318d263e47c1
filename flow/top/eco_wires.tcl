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
  detailed_route -verbose 1 -droute_end_iter 24 -output_drc $drc_report
  return [count_markers $drc_report]
}
